// Row parity faults forced into the partitions while the workload case plays

`timescale 1ns/1ps

package parity_fault_plan;

  localparam int ROWS = 128;

  // Leading rows of each packet for which a partition's row register is held, so that it still shows the last
  // row of the previous packet, with the other parity. Chain 0 is never held, so the parity of every matrix
  // stays that of its packet. A chain held for a whole packet is not held in the next one, whose stale row would
  // then be two packets old and of the same parity. Packets 1 to 4 give 512 faulty matrices, packet 5 another 77.
  function automatic int stale_rows(input int packet, input int chain);
    case ({packet[3:0], chain[1:0]})
      {4'd1, 2'd1}: return 128;
      {4'd2, 2'd2}: return 128;
      {4'd2, 2'd3}: return 40;
      {4'd3, 2'd3}: return 128;
      {4'd3, 2'd1}: return 64;
      {4'd4, 2'd1}: return 96;
      {4'd4, 2'd2}: return 128;
      {4'd5, 2'd3}: return 77;
      {4'd5, 2'd1}: return 20;
      default: return 0;
    endcase
  endfunction

  function automatic bit stale(input int matrix, input int chain);
    return matrix >= ROWS && matrix % ROWS < stale_rows(matrix / ROWS, chain);
  endfunction

  function automatic bit has_text(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

endpackage

// Bound into every clock gate cell. The one of a partition's row register (u_chainN.u_row_output.u_gate_row)
// counts its loads, and holds its gated clock low for the loads that the plan marks. The instance path has the
// same text whether the design is hierarchical or flattened, so the probe finds its gate in both.
module row_gate_probe (
  input wire CLK,
  input wire ENA
);

  import parity_fault_plan::*;

  int chain = -1;
  int loads = 0;

  initial begin
    #0;
    for (int c = 1; c < 4; c++)
      if (has_text($sformatf("%m"), $sformatf("u_chain%0d.u_row_output.u_gate_row.", c)))
        chain = c;
    if (chain > 0)
      parity_faults_tb.probes_found++;
  end

  // Gates on clk must be open while their flops are in reset. Those on aclk never rise without it, and the
  // merge's FIFO entries and matrix register have no reset, so their gates are left out.
  bit core_gate = 1'b0;
  bit without_reset = 1'b0;
  initial begin
    #0;
    without_reset = has_text($sformatf("%m"), "u_fifo.g_entry[") || has_text($sformatf("%m"), "u_matrix_clock_gate.");
  end

  always @(posedge CLK)
    if (!parity_faults_tb.aclk && !without_reset)
      core_gate = 1'b1;

  always @(negedge CLK)
    if (core_gate && parity_faults_tb.core_reset_held && ENA !== 1'b1) begin
      if (parity_faults_tb.closed_in_reset == 0)
        $display("ERROR cycle %0d: clock gate %m closed during the core reset", parity_faults_tb.cycle);
      parity_faults_tb.closed_in_reset++;
    end

  // Out of reset, every cycle with the enable high is one row load at the next rising edge.
  always @(negedge CLK)
    if (chain > 0 && parity_faults_tb.counting) begin
      if (ENA && stale(loads, chain)) begin
        force ICGx1_ASAP7_75t_L.GCLK = 1'b0;
        parity_faults_tb.rows_held++;
      end
      else
        release ICGx1_ASAP7_75t_L.GCLK;
      loads += int'(ENA);
    end

endmodule

bind ICGx1_ASAP7_75t_L row_gate_probe u_parity_probe (.CLK(CLK), .ENA(ENA));

module parity_faults_tb;

  import parity_fault_plan::*;

  localparam string CASE = "workload";
  localparam int MAX_LINES = 65536;
  localparam int MAX_MATRICES = 1024;
  localparam int MAX_ACCESSES = 64;
  localparam int MAX_ERRORS = 20;
  localparam int FAULTS_BEFORE_CLEAR = 512;
  localparam int ACCESS_LIMIT = 4000;

  localparam logic [7:0] PACKETS = 8'h14;
  localparam logic [7:0] DROPS = 8'h18;
  localparam logic [7:0] STATUS = 8'h10;
  localparam logic [7:0] PARITY_ERRORS = 8'h20;
  localparam logic [1:0] OKAY = 2'd0;

  // Clocks
  real period_ns = 0.85227;
  real drive_delay_ns = 0.1;
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic sample = 1'b0;
  int edge_number = -1;
  int cycle = 0;

  // Ports
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic [47:0] chain_data [4];
  logic chain_valid [4];
  logic [511:0] mat_data;
  logic [6:0] mat_bin;
  logic mat_valid;
  logic mat_ready = 1'b0;
  logic [239:0] sym_out_data;
  logic sym_out_valid;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic [7:0] scan_out;

  desna_ce dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .chain0_data   (chain_data[0]),
    .chain0_valid  (chain_valid[0]),
    .chain1_data   (chain_data[1]),
    .chain1_valid  (chain_valid[1]),
    .chain2_data   (chain_data[2]),
    .chain2_valid  (chain_valid[2]),
    .chain3_data   (chain_data[3]),
    .chain3_valid  (chain_valid[3]),
    .mat_data      (mat_data),
    .mat_bin       (mat_bin),
    .mat_valid     (mat_valid),
    .mat_ready     (mat_ready),
    .sym_in_data   (240'd0),
    .sym_in_valid  (1'b0),
    .sym_out_data  (sym_out_data),
    .sym_out_valid (sym_out_valid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Case data
  logic [203:0] stimulus [MAX_LINES];
  int stimulus_lines = 0;
  logic [527:0] expected [MAX_MATRICES];
  int expected_count = 0;
  logic [79:0] accesses [MAX_ACCESSES];
  int access_count = 0;
  logic [31:0] summary [8];
  int summary_count = 0;

  // Run state
  bit finished = 1'b0;
  event never;
  int error_count = 0;
  int watchdog_cycle = 0;
  int matrix_count = 0;
  int probes_found = 0;
  int rows_held = 0;
  bit counting = 1'b0;
  int closed_in_reset = 0;
  int reset_checks = 0;

  // Every clk flip-flop is in reset from the third edge after rst_n falls, so four edges with rst_n low
  // leave a margin of one.
  logic [3:0] reset_history = '1;
  bit core_reset_held;
  always @(posedge clk)
    reset_history <= {reset_history[2:0], rst_n};
  assign core_reset_held = reset_history == 4'b0000;
  always @(negedge clk)
    reset_checks += int'(core_reset_held);

  function automatic void report_error(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    error_count++;
  endfunction

  task automatic end_run(input string reason);
    if (!finished) begin
      finished = 1'b1;
      if (reason != "")
        report_error(reason);
      $display("parity faults: %0d cycles, %0d of %0d matrices, %0d rows held, %0d errors", cycle, matrix_count,
               expected_count, rows_held, error_count);
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    end
    @(never);
  endtask

  // Fault plan

  function automatic int faulty_matrices(input int first, input int last);
    int count;
    count = 0;
    for (int m = first; m < last; m++)
      count += int'(stale(m, 1) || stale(m, 2) || stale(m, 3));
    return count;
  endfunction

  function automatic int expected_rows_held();
    int count;
    count = 0;
    for (int m = 0; m < expected_count; m++)
      for (int c = 1; c < 4; c++)
        count += int'(stale(m, c));
    return count;
  endfunction

  // Case files

  task automatic load_hex(input string kind, input int digits, input int limit, output int count);
    string path;
    string text;
    logic [527:0] value;
    int file;

    path = {"tests/cases/", CASE, "/", kind, ".hex"};
    count = 0;
    file = $fopen(path, "r");
    if (file == 0)
      end_run({"cannot open ", path});
    while ($fgets(text, file) != 0) begin
      while (text.len() > 0 && (text[text.len() - 1] == "\n" || text[text.len() - 1] == "\r"))
        text = text.substr(0, text.len() - 2);
      if (text.len() == 0)
        continue;
      if (text.len() != digits || count >= limit) begin
        $fclose(file);
        end_run($sformatf("%s line %0d is not %0d hex digits or is past %0d lines", path, count, digits, limit));
      end
      void'($sscanf(text, "%h", value));
      if (kind == "stimulus")
        stimulus[count] = value[203:0];
      else if (kind == "expected")
        expected[count] = value;
      else if (kind == "axi")
        accesses[count] = value[79:0];
      else
        summary[count] = value[31:0];
      count++;
    end
    $fclose(file);
  endtask

  task automatic load_case();
    load_hex("summary", 8, 8, summary_count);
    load_hex("stimulus", 51, MAX_LINES, stimulus_lines);
    load_hex("expected", 132, MAX_MATRICES, expected_count);
    load_hex("axi", 20, MAX_ACCESSES, access_count);
    if (summary_count != 8 || stimulus_lines != int'(summary[0]) || expected_count != int'(summary[1]))
      end_run("case files disagree with summary.hex");
    if (expected_count % ROWS != 0 || summary[3] != 0)
      end_run("the case must run every packet to its end");
    for (int packet = 1; packet < expected_count / ROWS; packet++)
      for (int c = 1; c < 4; c++)
        if (stale_rows(packet, c) > 0 && stale_rows(packet - 1, c) >= ROWS)
          end_run($sformatf("chain %0d is held in packet %0d and in all of packet %0d", c, packet, packet - 1));
    if (faulty_matrices(0, expected_count - ROWS) < FAULTS_BEFORE_CLEAR)
      end_run($sformatf("fewer than %0d faults before the last packet", FAULTS_BEFORE_CLEAR));
    watchdog_cycle = stimulus_lines + 8000;
  endtask

  // Clocks and stimulus

  task automatic run_clocks();
    forever begin
      #(period_ns / 2.0);
      clk = 1'b0;
      sample = 1'b1;
      #(period_ns / 2.0);
      sample = 1'b0;
      edge_number = edge_number + 1;
      cycle = edge_number + 1;
      clk = 1'b1;
      aclk = ~edge_number[0];
    end
  endtask

  task automatic drive_cycle(input int k);
    logic [203:0] line;

    line = k < stimulus_lines ? stimulus[k] : {5'd0, 3'b111, 196'd0};
    for (int c = 0; c < 4; c++)
      {chain_valid[c], chain_data[c]} = line[49 * c +: 49];
    mat_ready = line[196];
    rst_n = line[197];
    aresetn = line[198];
  endtask

  task automatic play();
    drive_cycle(0);
    forever begin
      @(posedge clk);
      #(drive_delay_ns);
      drive_cycle(edge_number + 1);
    end
  endtask

  // Matrix checks, half a cycle before each rising edge

  always @(posedge sample)
    if (!finished) begin
      if (mat_valid && mat_ready)
        take_matrix();
      if (cycle > watchdog_cycle)
        end_run($sformatf("watchdog expired with %0d of %0d matrices", matrix_count, expected_count));
      if (error_count >= MAX_ERRORS)
        end_run("too many errors, run stopped");
    end

  // A held partition's entries are those of the previous packet's last matrix.
  task automatic take_matrix();
    logic [527:0] line;
    logic [511:0] data;
    logic [2:0] held;

    if (matrix_count >= expected_count) begin
      report_error($sformatf("matrix beyond the %0d expected ones (mat_bin %0d)", expected_count, mat_bin));
      matrix_count++;
      return;
    end
    line = expected[matrix_count];
    data = line[511:0];
    held = '0;
    for (int c = 1; c < 4; c++)
      if (stale(matrix_count, c)) begin
        data[128 * c +: 128] = expected[matrix_count - matrix_count % ROWS - 1][128 * c +: 128];
        held[c - 1] = 1'b1;
      end
    if (mat_bin !== line[518:512] || mat_data !== data)
      report_error($sformatf("matrix %0d (packet %0d, bin %0d, chains 3 to 1 held %b) differs: mat_bin %0d", matrix_count,
                             line[527:520], line[519:512], held, mat_bin));
    matrix_count++;
  endtask

  // AXI4-Lite master, responses taken at once. Handshakes are judged on the values that an aclk edge takes.

  logic ax_awready = 1'b0;
  logic ax_wready = 1'b0;
  logic ax_bvalid = 1'b0;
  logic [1:0] ax_bresp = '0;
  logic ax_arready = 1'b0;
  logic ax_rvalid = 1'b0;
  logic [31:0] ax_rdata = '0;
  logic [1:0] ax_rresp = '0;

  always @(posedge sample)
    if (!aclk) begin
      ax_awready = s_axi_awready;
      ax_wready = s_axi_wready;
      ax_bvalid = s_axi_bvalid;
      ax_bresp = s_axi_bresp;
      ax_arready = s_axi_arready;
      ax_rvalid = s_axi_rvalid;
      ax_rdata = s_axi_rdata;
      ax_rresp = s_axi_rresp;
    end

  task automatic wait_aclk();
    @(posedge aclk);
    #(drive_delay_ns);
  endtask

  task automatic wait_until(input int when);
    while (((edge_number + 2) / 2) * 2 < when)
      wait_aclk();
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response);
    int waited;

    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobes;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    waited = 0;
    do begin
      wait_aclk();
      if (++waited > ACCESS_LIMIT)
        end_run($sformatf("write to 0x%02h not accepted", address));
    end while (!(ax_awready && ax_wready));
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    do begin
      wait_aclk();
      if (++waited > ACCESS_LIMIT)
        end_run($sformatf("no response to the write to 0x%02h", address));
    end while (!ax_bvalid);
    response = ax_bresp;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;

    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      wait_aclk();
      if (++waited > ACCESS_LIMIT)
        end_run($sformatf("read of 0x%02h not accepted", address));
    end while (!ax_arready);
    s_axi_arvalid = 1'b0;
    do begin
      wait_aclk();
      if (++waited > ACCESS_LIMIT)
        end_run($sformatf("no response to the read of 0x%02h", address));
    end while (!ax_rvalid);
    data = ax_rdata;
    response = ax_rresp;
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic [1:0] response;

    axi_read(address, data, response);
    if (response !== OKAY || data !== value)
      report_error($sformatf("read of 0x%02h returned %h with response %0d, expected %h", address, data, response,
                             value));
  endtask

  // Read and clear of PARITY_ERRORS presented together, with any data and strobes on the write. Both must be
  // accepted at the same edge, where the read returns the count before the clear.
  task automatic read_and_clear(output int count);
    int write_accepted;
    int read_accepted;
    bit write_answered;
    bit read_answered;
    int waited;

    s_axi_awaddr = PARITY_ERRORS;
    s_axi_wdata = $urandom;
    s_axi_wstrb = 4'($urandom);
    s_axi_araddr = PARITY_ERRORS;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    write_accepted = -1;
    read_accepted = -1;
    waited = 0;
    do begin
      wait_aclk();
      if (s_axi_awvalid && ax_awready && ax_wready) begin
        write_accepted = waited;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (s_axi_arvalid && ax_arready) begin
        read_accepted = waited;
        s_axi_arvalid = 1'b0;
      end
      if (++waited > ACCESS_LIMIT)
        end_run("read and clear of PARITY_ERRORS not accepted");
    end while (write_accepted < 0 || read_accepted < 0);
    if (write_accepted != read_accepted)
      report_error("read and clear of PARITY_ERRORS accepted at different edges");

    write_answered = 1'b0;
    read_answered = 1'b0;
    count = 0;
    do begin
      wait_aclk();
      if (ax_bvalid && !write_answered) begin
        write_answered = 1'b1;
        if (ax_bresp !== OKAY)
          report_error($sformatf("clear of PARITY_ERRORS gave response %0d", ax_bresp));
      end
      if (ax_rvalid && !read_answered) begin
        read_answered = 1'b1;
        count = int'(ax_rdata);
        if (ax_rresp !== OKAY)
          report_error($sformatf("read of PARITY_ERRORS gave response %0d", ax_rresp));
      end
      if (++waited > ACCESS_LIMIT)
        end_run("no response to the read and clear of PARITY_ERRORS");
    end while (!(write_answered && read_answered));
  endtask

  // Run

  task automatic run();
    logic [31:0] when;
    logic [7:0] op;
    logic [7:0] address;
    logic [31:0] value;
    logic [1:0] response;
    int before_last;
    int seen;
    int total;
    int count;
    int reads;

    // Row loads are counted from here, well after the reset and before the first row
    wait_until(100);
    if (probes_found != 3)
      end_run($sformatf("found %0d of the 3 row register gates of chains 1 to 3", probes_found));
    if (reset_checks == 0)
      end_run("no cycle of the core reset in which to check the clock gates");
    if (closed_in_reset != 0)
      report_error($sformatf("%0d clock gate cycles closed during the core reset", closed_in_reset));
    counting = 1'b1;

    // Configuration of the case
    for (int i = 0; i < access_count; i++) begin
      {when, op, address, value} = accesses[i];
      if (op == 8'h01) begin
        wait_until(int'(when));
        axi_write(address, value, 4'hF, response);
        if (response !== OKAY)
          report_error($sformatf("configuration write to 0x%02h gave response %0d", address, response));
      end
    end

    // Every packet but the last, without a clear: the count passes 512
    before_last = expected_count - ROWS;
    wait (matrix_count >= before_last);
    repeat (10)
      wait_aclk();
    seen = matrix_count;
    expect_read(PARITY_ERRORS, faulty_matrices(0, before_last));
    if (matrix_count != seen)
      report_error("a matrix moved during the read of PARITY_ERRORS");

    // The last packet under reads and clears that meet its increments
    total = 0;
    reads = 0;
    do begin
      read_and_clear(count);
      total += count;
      reads++;
    end while (matrix_count < expected_count || reads < 4);
    repeat (10)
      wait_aclk();
    read_and_clear(count);
    total += count;
    if (total != faulty_matrices(0, expected_count))
      report_error($sformatf("PARITY_ERRORS counted %0d of %0d faulty matrices over %0d clears", total,
                             faulty_matrices(0, expected_count), reads + 1));
    expect_read(PARITY_ERRORS, 32'd0);

    expect_read(PACKETS, summary[2]);
    expect_read(DROPS, 32'd0);
    expect_read(STATUS, 32'd0);
    if (rows_held != expected_rows_held())
      report_error($sformatf("%0d row loads held, the plan has %0d", rows_held, expected_rows_held()));
    if (mat_valid)
      report_error("a matrix beyond the expected ones is waiting at the port");
    end_run("");
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay_ns = period_ns / 8.0;
    for (int c = 0; c < 4; c++) begin
      chain_data[c] = '0;
      chain_valid[c] = 1'b0;
    end
    load_case();
    fork
      run_clocks();
      play();
    join_none
    run();
  end

endmodule
