// Self-checking top-level testbench of desna_ce

`timescale 1ns/1ps

module desna_ce_tb;

  localparam int MAX_LINES = 262144;
  localparam int MAX_MATRICES = 8192;
  localparam int MAX_ACCESSES = 4096;
  localparam int MAX_PACKETS = 256;
  localparam int MAX_ERRORS = 20;
  localparam int MATRIX_BOUND = 2400;
  localparam int DRAIN_CYCLES = 2600;
  localparam int ACCESS_LIMIT = 4000;
  localparam int MARKER_CYCLE = 64;
  localparam logic [239:0] MARKER = {8{30'h2b6d_1c35}};

  // Cycles of clk from the rst_n port to every clk flop
  localparam int CORE_RESET_LATENCY = 4;

  // Registers
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] ROW_SHIFT = 8'h04;
  localparam logic [7:0] NOISE_RANGE = 8'h08;
  localparam logic [7:0] NOISE_FACTOR = 8'h0C;
  localparam logic [7:0] STATUS = 8'h10;
  localparam logic [7:0] PACKETS = 8'h14;
  localparam logic [7:0] DROPS = 8'h18;
  localparam logic [7:0] SATURATIONS = 8'h1C;
  localparam logic [7:0] PARITY_ERRORS = 8'h20;
  localparam logic [7:0] THRESHOLD = 8'h24;
  localparam logic [7:0] DROP_CAUSE = 8'h28;
  localparam int REGISTERS = 11;
  localparam logic [31:0] RESET_VALUE [REGISTERS] = '{
    32'h4443_0002, 32'h0000_0008, 32'h005F_0040, 32'h0000_0100, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0
  };
  localparam logic [31:0] WRITE_MASK [REGISTERS] = '{
    32'h0, 32'h0000_001F, 32'h007F_007F, 32'h0000_FFFF, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0
  };

  // DROP_CAUSE bits
  localparam logic [31:0] ARRIVAL = 32'h1;
  localparam logic [31:0] WAITING = 32'h2;
  localparam logic [31:0] ABORT = 32'h4;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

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
  logic [47:0] chain0_data = '0;
  logic chain0_valid = 1'b0;
  logic [47:0] chain1_data = '0;
  logic chain1_valid = 1'b0;
  logic [47:0] chain2_data = '0;
  logic chain2_valid = 1'b0;
  logic [47:0] chain3_data = '0;
  logic chain3_valid = 1'b0;
  logic [511:0] mat_data;
  logic [6:0] mat_bin;
  logic mat_valid;
  logic mat_ready = 1'b0;
  logic [239:0] sym_in_data = '0;
  logic sym_in_valid = 1'b0;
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
  logic s_axi_bready = 1'b1;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  desna_ce dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .chain0_data   (chain0_data),
    .chain0_valid  (chain0_valid),
    .chain1_data   (chain1_data),
    .chain1_valid  (chain1_valid),
    .chain2_data   (chain2_data),
    .chain2_valid  (chain2_valid),
    .chain3_data   (chain3_data),
    .chain3_valid  (chain3_valid),
    .mat_data      (mat_data),
    .mat_bin       (mat_bin),
    .mat_valid     (mat_valid),
    .mat_ready     (mat_ready),
    .sym_in_data   (sym_in_data),
    .sym_in_valid  (sym_in_valid),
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
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // AXI protocol checks
  int axi_errors;
  int lost_writes;
  int lost_reads;
  int core_rises;
  int core_rises_met;
  int axi_rises;
  int axi_rises_met;

  axi_lite_checker u_axi_checker (
    .sample         (sample),
    .aclk           (aclk),
    .cycle          (cycle),
    .rst_n          (rst_n),
    .aresetn        (aresetn),
    .awaddr         (s_axi_awaddr),
    .awvalid        (s_axi_awvalid),
    .awready        (s_axi_awready),
    .wvalid         (s_axi_wvalid),
    .wready         (s_axi_wready),
    .bresp          (s_axi_bresp),
    .bvalid         (s_axi_bvalid),
    .bready         (s_axi_bready),
    .araddr         (s_axi_araddr),
    .arvalid        (s_axi_arvalid),
    .arready        (s_axi_arready),
    .rdata          (s_axi_rdata),
    .rresp          (s_axi_rresp),
    .rvalid         (s_axi_rvalid),
    .rready         (s_axi_rready),
    .errors         (axi_errors),
    .lost_writes    (lost_writes),
    .lost_reads     (lost_reads),
    .core_rises     (core_rises),
    .core_rises_met (core_rises_met),
    .axi_rises      (axi_rises),
    .axi_rises_met  (axi_rises_met)
  );

  // Case data
  string case_name = "";
  string case_root = "tests/cases";
  string tree = "";
  logic [203:0] stimulus [MAX_LINES];
  int stimulus_lines = 0;
  logic [203:0] tail_line = '0;
  int last_field_cycle = 0;
  logic [527:0] expected [MAX_MATRICES];
  int expected_count = 0;
  logic [79:0] accesses [MAX_ACCESSES];
  int access_count = 0;
  logic [63:0] packet_list [MAX_PACKETS];
  int packet_count = 0;
  logic [31:0] summary [8];
  int summary_count = 0;

  // Donor case: its packets are played again by the reset runs, with their expected matrices
  localparam string DONOR_CASE = "workload";
  logic [203:0] donor_stimulus [MAX_LINES];
  int donor_lines = 0;
  logic [527:0] donor_expected [MAX_MATRICES];
  int donor_matrices = 0;
  logic [79:0] donor_accesses [MAX_ACCESSES];
  int donor_access_count = 0;
  logic [63:0] donor_packet_list [MAX_PACKETS];
  int donor_packets = 0;
  int donor_first [MAX_PACKETS][4];
  logic [31:0] donor_config [4];

  // Run state
  bit running = 1'b0;
  bit finished = 1'b0;
  event never;
  int error_count = 0;
  int watchdog_cycle = 0;
  int matrix_count = 0;
  int last_handshake [MAX_PACKETS];
  int accesses_done = 0;
  int access_index = 0;
  int marker_latency = -1;
  logic [31:0] register_model [REGISTERS];

  // Monitor state
  logic [15:0] core_low_history = '0;
  bit outputs_known = 1'b0;
  int outputs_known_from = 0;
  logic [239:0] sym_data_history [4];
  logic sym_valid_history [4];
  bit held_valid = 1'b0;
  logic [511:0] held_data = '0;
  logic [6:0] held_bin = '0;

  // AXI signals as the last aclk edge took them
  int ax_edge = -1;
  logic ax_awvalid = 1'b0;
  logic ax_awready = 1'b0;
  logic ax_wvalid = 1'b0;
  logic ax_wready = 1'b0;
  logic ax_bvalid = 1'b0;
  logic ax_bready = 1'b0;
  logic [1:0] ax_bresp = '0;
  logic ax_arvalid = 1'b0;
  logic ax_arready = 1'b0;
  logic ax_rvalid = 1'b0;
  logic ax_rready = 1'b0;
  logic [31:0] ax_rdata = '0;
  logic [1:0] ax_rresp = '0;

  // Reporting

  function automatic void report_error(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    error_count++;
  endfunction

  // $finish takes effect only at the end of the time step, so the caller is stopped here and the verdict is
  // printed once.
  task automatic end_run(input string reason);
    int total;
    if (!finished) begin
      finished = 1'b1;
      if (reason != "")
        report_error(reason);
      total = error_count + axi_errors;
      $display("case %s: %0d cycles, %0d of %0d matrices, %0d AXI accesses, %0d errors",
               case_name, cycle, matrix_count, expected_count, accesses_done, total);
      if (total == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors", total);
      $finish;
    end
    @(never);
  endtask

  // Case files

  function automatic bit hex_text(input string text);
    byte character;
    for (int i = 0; i < text.len(); i++) begin
      character = text[i];
      if (!((character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
            (character >= "A" && character <= "F")))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Reads one .hex file of a case into the table that kind names, line by line, so that a short or malformed
  // file is caught here instead of leaving zeros behind. Files of the donor case go to the donor tables.
  task automatic load_hex(input string folder, input string kind, input int digits, input int limit, output int count);
    string path;
    string text;
    logic [527:0] value;
    int file;
    int line_number;

    path = {folder == case_name ? case_root : "tests/cases", "/", folder, "/", kind, ".hex"};
    if (tree != "")
      path = {tree, "/", path};
    count = 0;
    line_number = 0;
    file = $fopen(path, "r");
    if (file == 0)
      end_run({"cannot open ", path});
    while ($fgets(text, file) != 0) begin
      line_number++;
      while (text.len() > 0 && (text[text.len() - 1] == "\n" || text[text.len() - 1] == "\r" || text[text.len() - 1] == " "))
        text = text.substr(0, text.len() - 2);
      if (text.len() == 0 || (text.len() >= 2 && text.substr(0, 1) == "//"))
        continue;
      if (text.len() != digits || !hex_text(text)) begin
        $fclose(file);
        end_run($sformatf("%s line %0d is not %0d hex digits", path, line_number, digits));
      end
      if (count >= limit) begin
        $fclose(file);
        end_run($sformatf("%s has more than %0d lines", path, limit));
      end
      void'($sscanf(text, "%h", value));
      if (folder != case_name) begin
        if (kind == "stimulus")
          donor_stimulus[count] = value[203:0];
        else if (kind == "axi")
          donor_accesses[count] = value[79:0];
        else if (kind == "expected")
          donor_expected[count] = value;
        else
          donor_packet_list[count] = value[63:0];
      end
      else if (kind == "stimulus")
        stimulus[count] = value[203:0];
      else if (kind == "axi")
        accesses[count] = value[79:0];
      else if (kind == "expected")
        expected[count] = value;
      else if (kind == "packets")
        packet_list[count] = value[63:0];
      else
        summary[count] = value[31:0];
      count++;
    end
    $fclose(file);
  endtask

  task automatic load_case();
    logic [203:0] last;

    load_hex(case_name, "summary", 8, 8, summary_count);
    load_hex(case_name, "stimulus", 51, MAX_LINES, stimulus_lines);
    load_hex(case_name, "axi", 20, MAX_ACCESSES, access_count);
    load_hex(case_name, "expected", 132, MAX_MATRICES, expected_count);
    load_hex(case_name, "packets", 16, MAX_PACKETS, packet_count);

    if (summary_count != 8)
      end_run($sformatf("summary.hex has %0d lines, not 8", summary_count));
    if (stimulus_lines == 0 || stimulus_lines != int'(summary[0]))
      end_run($sformatf("stimulus.hex has %0d lines, summary says %0d", stimulus_lines, summary[0]));
    if (expected_count == 0 || expected_count != int'(summary[1]))
      end_run($sformatf("expected.hex has %0d matrices, summary says %0d", expected_count, summary[1]));
    if (packet_count != int'(summary[6]))
      end_run($sformatf("packets.hex has %0d lines, summary says %0d", packet_count, summary[6]));
    if (access_count == 0 || accesses[access_count - 1][47:40] != 8'h00)
      end_run("axi.hex does not end with an op 00 line");
    for (int k = 0; k < stimulus_lines; k++) begin
      if (stimulus[k][203:199] != 5'd0)
        end_run($sformatf("stimulus.hex line %0d sets bits 203:199", k));
      if (stimulus[k][48] || stimulus[k][97] || stimulus[k][146] || stimulus[k][195])
        last_field_cycle = k;
    end
    for (int i = 0; i < expected_count; i++)
      if (expected[i][519:512] > 8'd127)
        end_run($sformatf("expected.hex line %0d has bin %0d", i, expected[i][519:512]));

    last = stimulus[stimulus_lines - 1];
    tail_line = '0;
    tail_line[198:196] = last[198:196];
    watchdog_cycle = (stimulus_lines > last_field_cycle + DRAIN_CYCLES ? stimulus_lines : last_field_cycle + DRAIN_CYCLES) + 4000;
  endtask

  // The donor's fields are found as runs of valid, one per chain, that end within 8 cycles of the packet's
  // last sample. Its configuration is what it writes before its first field.
  task automatic load_donor();
    logic [31:0] when;
    logic [7:0] op;
    logic [7:0] address;
    logic [31:0] value;
    int run_start;
    int last;
    int word;

    load_hex(DONOR_CASE, "stimulus", 51, MAX_LINES, donor_lines);
    load_hex(DONOR_CASE, "axi", 20, MAX_ACCESSES, donor_access_count);
    load_hex(DONOR_CASE, "expected", 132, MAX_MATRICES, donor_matrices);
    load_hex(DONOR_CASE, "packets", 16, MAX_PACKETS, donor_packets);
    if (donor_packets < 5)
      end_run($sformatf("%s has %0d packets, the reset runs need 5", DONOR_CASE, donor_packets));

    for (int i = 0; i < donor_packets; i++)
      for (int c = 0; c < 4; c++)
        donor_first[i][c] = -1;
    for (int c = 0; c < 4; c++) begin
      run_start = -1;
      for (int k = 0; k <= donor_lines; k++) begin
        if (k < donor_lines && donor_stimulus[k][49 * c + 48]) begin
          if (run_start < 0)
            run_start = k;
        end
        else if (run_start >= 0) begin
          for (int i = 0; i < donor_packets; i++) begin
            last = int'(donor_packet_list[i][31:0]);
            if (k - 1 <= last && k - 1 >= last - 8) begin
              if (k - run_start != 3072)
                end_run($sformatf("%s packet %0d: chain %0d field of %0d cycles", DONOR_CASE, i, c, k - run_start));
              donor_first[i][c] = run_start;
            end
          end
          run_start = -1;
        end
      end
    end
    for (int i = 0; i < donor_packets; i++)
      for (int c = 0; c < 4; c++)
        if (donor_first[i][c] < 0)
          end_run($sformatf("%s packet %0d: no field on chain %0d", DONOR_CASE, i, c));

    for (int r = 0; r < 4; r++)
      donor_config[r] = RESET_VALUE[r];
    for (int i = 0; i < donor_access_count; i++) begin
      {when, op, address, value} = donor_accesses[i];
      word = int'(address[7:2]);
      if (op == 8'h01 && int'(when) < donor_first[0][0] && word >= 1 && word <= 3)
        donor_config[word] = value & WRITE_MASK[word];
    end
  endtask

  // Clocks and stimulus

  // Both clocks come from one process with blocking assignments, so that aclk rises in the same time step as clk.
  // sample rises at every falling time of clk, and once before the first rising edge, which has no falling edge
  // ahead of it.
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

  function automatic logic [203:0] idle_line(input bit ready, input bit core_reset_n, input bit axi_reset_n);
    logic [203:0] line;
    line = '0;
    line[196] = ready;
    line[197] = core_reset_n;
    line[198] = axi_reset_n;
    return line;
  endfunction

  task automatic drive_cycle(input int k);
    logic [203:0] line;

    line = k < stimulus_lines ? stimulus[k] : tail_line;
    {chain0_valid, chain0_data} = line[48:0];
    {chain1_valid, chain1_data} = line[97:49];
    {chain2_valid, chain2_data} = line[146:98];
    {chain3_valid, chain3_data} = line[195:147];
    mat_ready = line[196];
    rst_n = line[197];
    aresetn = line[198];

    for (int i = 0; i < 8; i++)
      sym_in_data[30 * i +: 30] = 30'($urandom);
    sym_in_valid = 1'($urandom);
    if (k == MARKER_CYCLE) begin
      sym_in_data = MARKER;
      sym_in_valid = 1'b1;
    end
    sym_data_history[k % 4] = sym_in_data;
    sym_valid_history[k % 4] = sym_in_valid;
  endtask

  // Line k goes onto the ports just after rising edge k - 1 and is taken at edge k.
  task automatic play();
    drive_cycle(0);
    forever begin
      @(posedge clk);
      #(drive_delay_ns);
      drive_cycle(edge_number + 1);
    end
  endtask

  // Port checks, half a cycle before each rising edge

  always @(posedge sample)
    if (running)
      check_cycle();

  task automatic check_cycle();
    core_low_history = {core_low_history[14:0], !rst_n};

    if (!aclk) begin
      ax_edge = cycle;
      ax_awvalid = s_axi_awvalid;
      ax_awready = s_axi_awready;
      ax_wvalid = s_axi_wvalid;
      ax_wready = s_axi_wready;
      ax_bvalid = s_axi_bvalid;
      ax_bready = s_axi_bready;
      ax_bresp = s_axi_bresp;
      ax_arvalid = s_axi_arvalid;
      ax_arready = s_axi_arready;
      ax_rvalid = s_axi_rvalid;
      ax_rready = s_axi_rready;
      ax_rdata = s_axi_rdata;
      ax_rresp = s_axi_rresp;
    end

    // Outputs are judged once the core reset has surely acted.
    if (!outputs_known && core_low_history[1:0] == 2'b11) begin
      outputs_known = 1'b1;
      outputs_known_from = cycle + CORE_RESET_LATENCY + 2;
    end
    if (outputs_known && cycle >= outputs_known_from) begin
      if ($isunknown({mat_valid, sym_out_valid}))
        report_error($sformatf("control output unknown (mat_valid %b, sym_out_valid %b)", mat_valid, sym_out_valid));
      check_symbols();
      check_matrix();
    end

    if (cycle > watchdog_cycle)
      end_run($sformatf("watchdog expired: %0d of %0d matrices seen, at axi.hex line %0d of %0d, %0d accesses done",
                        matrix_count, expected_count, access_index, access_count, accesses_done));
    if (error_count + axi_errors >= MAX_ERRORS)
      end_run("too many errors, run stopped");
  endtask

  // Both valid bits of the symbol bus are clk flops, so the output valid of cycle n is cleared exactly when the
  // port was low at edge n - 4 or n - 5.
  task automatic check_symbols();
    logic [239:0] want_data;
    logic want_valid;
    bit cleared;

    want_data = sym_data_history[(cycle - 2) % 4];
    cleared = core_low_history[CORE_RESET_LATENCY + 1] || core_low_history[CORE_RESET_LATENCY + 2];
    want_valid = cleared ? 1'b0 : sym_valid_history[(cycle - 2) % 4];

    if (sym_out_data !== want_data)
      report_error($sformatf("sym_out_data %h, expected sym_in_data of cycle %0d, %h", sym_out_data, cycle - 2, want_data));
    if (sym_out_valid !== want_valid)
      report_error($sformatf("sym_out_valid %b, expected %b (sym_in_valid of cycle %0d %b, rst_n low at %0d and %0d: %b%b)",
                             sym_out_valid, want_valid, cycle - 2, sym_valid_history[(cycle - 2) % 4], cycle - 4,
                             cycle - 5, core_low_history[4], core_low_history[5]));

    if (marker_latency < 0 && sym_out_valid && sym_out_data == MARKER)
      marker_latency = cycle - MARKER_CYCLE;
    if (marker_latency < 0 && cycle == MARKER_CYCLE + 16) begin
      report_error("symbol bus marker not seen within 16 cycles");
      marker_latency = 0;
    end
  endtask

  task automatic check_matrix();
    if (held_valid && core_low_history[CORE_RESET_LATENCY + 4:0] == '0) begin
      if (!mat_valid)
        report_error($sformatf("mat_valid fell while mat_ready was low (bin %0d)", held_bin));
      else if (mat_data !== held_data || mat_bin !== held_bin)
        report_error($sformatf("mat_data or mat_bin changed while mat_ready was low (bin %0d to %0d)", held_bin, mat_bin));
    end

    if (mat_valid && mat_ready)
      take_matrix();

    held_valid = mat_valid && !mat_ready;
    held_data = mat_data;
    held_bin = mat_bin;
  endtask

  task automatic take_matrix();
    logic [527:0] line;
    logic [7:0] packet;
    logic [7:0] bin;
    logic [511:0] data;
    string message;
    int differing;

    if (matrix_count >= expected_count) begin
      report_error($sformatf("matrix beyond the %0d expected ones (mat_bin %0d)", expected_count, mat_bin));
      matrix_count++;
      return;
    end

    line = expected[matrix_count];
    packet = line[527:520];
    bin = line[519:512];
    data = line[511:0];
    if (mat_bin !== bin[6:0] || mat_data !== data) begin
      message = $sformatf("matrix %0d (packet %0d, bin %0d) mismatch:", matrix_count, packet, bin);
      if (mat_bin !== bin[6:0])
        message = {message, $sformatf(" mat_bin %0d;", mat_bin)};
      differing = 0;
      for (int c = 0; c < 4; c++)
        for (int s = 0; s < 4; s++)
          if (mat_data[32 * (4 * c + s) +: 32] !== data[32 * (4 * c + s) +: 32]) begin
            if (differing < 3)
              message = {message, $sformatf(" chain %0d stream %0d got %h expected %h;", c, s,
                                            mat_data[32 * (4 * c + s) +: 32], data[32 * (4 * c + s) +: 32])};
            differing++;
          end
      report_error({message, $sformatf(" %0d of 16 entries differ", differing)});
    end
    last_handshake[packet] = cycle;
    matrix_count++;
  endtask

  // AXI4-Lite master

  task automatic wait_aclk();
    @(posedge aclk);
    #(drive_delay_ns);
  endtask

  function automatic int next_aclk_edge();
    return ((edge_number + 2) / 2) * 2;
  endfunction

  task automatic wait_until(input int when);
    while (next_aclk_edge() < when)
      wait_aclk();
  endtask

  function automatic bit resets_high();
    return rst_n && aresetn;
  endfunction

  // A write presents AW and W together. The response is taken response_delay aclk cycles after acceptance at
  // the earliest. lost is set when aresetn takes the pending response away.
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           input int response_delay, output logic [1:0] response, output bit lost,
                           output int accepted);
    bit address_done;
    bit data_done;
    int waited;
    int lost_before;

    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobes;
    s_axi_wvalid = 1'b1;
    s_axi_bready = response_delay == 0;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      wait_aclk();
      if (ax_awvalid && ax_awready) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 8'($urandom);
      end
      if (ax_wvalid && ax_wready) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = $urandom;
        s_axi_wstrb = 4'($urandom);
      end
      if (resets_high())
        waited++;
      if (waited > ACCESS_LIMIT)
        end_run($sformatf("write to 0x%02h not accepted", address));
    end
    accepted = ax_edge;

    lost = 1'b0;
    lost_before = lost_writes;
    waited = 0;
    forever begin
      wait_aclk();
      waited++;
      if (ax_bvalid && ax_bready) begin
        response = ax_bresp;
        break;
      end
      if (lost_writes != lost_before) begin
        lost = 1'b1;
        response = OKAY;
        break;
      end
      if (waited >= response_delay)
        s_axi_bready = 1'b1;
      if (waited > ACCESS_LIMIT)
        end_run($sformatf("no response to the write to 0x%02h", address));
    end
    s_axi_bready = 1'b1;
    accesses_done++;
  endtask

  task automatic axi_read(input logic [7:0] address, input int response_delay, output logic [31:0] data,
                          output logic [1:0] response, output bit lost, output int accepted);
    int waited;
    int lost_before;

    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = response_delay == 0;
    waited = 0;
    do begin
      wait_aclk();
      if (resets_high())
        waited++;
      if (waited > ACCESS_LIMIT)
        end_run($sformatf("read of 0x%02h not accepted", address));
    end while (!(ax_arvalid && ax_arready));
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 8'($urandom);
    accepted = ax_edge;

    lost = 1'b0;
    lost_before = lost_reads;
    waited = 0;
    forever begin
      wait_aclk();
      waited++;
      if (ax_rvalid && ax_rready) begin
        data = ax_rdata;
        response = ax_rresp;
        break;
      end
      if (lost_reads != lost_before) begin
        lost = 1'b1;
        data = '0;
        response = OKAY;
        break;
      end
      if (waited >= response_delay)
        s_axi_rready = 1'b1;
      if (waited > ACCESS_LIMIT)
        end_run($sformatf("no response to the read of 0x%02h", address));
    end
    s_axi_rready = 1'b1;
    accesses_done++;
  endtask

  function automatic logic [1:0] response_for(input logic [7:0] address);
    return address[7:2] < 6'(REGISTERS) ? OKAY : SLVERR;
  endfunction

  task automatic expect_read(input logic [7:0] address, input logic [31:0] value, input logic [1:0] code);
    logic [31:0] data;
    logic [1:0] response;
    bit lost;
    int accepted;

    axi_read(address, 0, data, response, lost, accepted);
    if (lost)
      report_error($sformatf("read of 0x%02h lost", address));
    else if (response !== code || data !== value)
      report_error($sformatf("read of 0x%02h returned %h with response %0d, expected %h with response %0d",
                             address, data, response, value, code));
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] value, input logic [3:0] strobes);
    logic [1:0] response;
    bit lost;
    int accepted;

    axi_write(address, value, strobes, 0, response, lost, accepted);
    if (lost)
      report_error($sformatf("write to 0x%02h lost", address));
    else if (response !== response_for(address))
      report_error($sformatf("write to 0x%02h gave response %0d", address, response));
  endtask

  // A read and a clear of one register, presented together and accepted in one cycle. The clear carries random
  // data and strobes.
  task automatic read_and_clear(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_lost;
    bit read_lost;
    int write_accepted;
    int read_accepted;

    fork
      axi_write(address, $urandom, 4'($urandom), 0, write_response, write_lost, write_accepted);
      axi_read(address, 0, data, read_response, read_lost, read_accepted);
    join
    if (write_accepted != read_accepted)
      report_error($sformatf("read and clear of 0x%02h accepted in cycles %0d and %0d", address, read_accepted,
                             write_accepted));
    if (write_lost || read_lost || write_response !== OKAY || read_response !== OKAY)
      report_error($sformatf("read and clear of 0x%02h gave responses %0d and %0d", address, read_response,
                             write_response));
  endtask

  task automatic expect_read_clear(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] data;

    read_and_clear(address, data);
    if (data !== value)
      report_error($sformatf("read of 0x%02h beside its clear returned %h, expected the old value %h", address, data,
                             value));
    expect_read(address, 32'd0, OKAY);
  endtask

  // Accesses of axi.hex, each at the first aclk edge at or after its cycle and after the previous one is done
  task automatic run_case_accesses();
    logic [31:0] when;
    logic [7:0] op;
    logic [7:0] address;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] response;
    bit lost;
    int accepted;

    for (int i = 0; i < access_count; i++) begin
      {when, op, address, value} = accesses[i];
      access_index = i;
      if (op == 8'h00)
        break;
      wait_until(int'(when));
      case (op)
        8'h01: begin
          axi_write(address, value, 4'hF, 0, response, lost, accepted);
          if (!lost && response !== response_for(address))
            report_error($sformatf("axi.hex line %0d: write to 0x%02h gave response %0d", i, address, response));
        end
        8'h02, 8'h03: begin
          axi_read(address, 0, data, response, lost, accepted);
          if (lost)
            $display("note cycle %0d: axi.hex line %0d: read of 0x%02h lost to aresetn", cycle, i, address);
          else if (op == 8'h02 && (response !== OKAY || data !== value))
            report_error($sformatf("axi.hex line %0d: read of 0x%02h returned %h with response %0d, expected %h",
                                   i, address, data, response, value));
          else if (op == 8'h03 && (response !== SLVERR || data !== 32'd0))
            report_error($sformatf("axi.hex line %0d: read of 0x%02h returned %h with response %0d, expected SLVERR",
                                   i, address, data, response));
        end
        default:
          end_run($sformatf("axi.hex line %0d has op %02h", i, op));
      endcase
    end
  endtask

  // Case runs

  task automatic run_case();
    int worst;
    int worst_packet;
    int packet;
    int spent;

    run_case_accesses();
    wait (edge_number + 1 >= stimulus_lines);
    wait (matrix_count >= expected_count);
    wait (edge_number >= last_field_cycle + DRAIN_CYCLES);

    // Counters at the end, then each counter cleared by a write of any data and strobes
    expect_read(PACKETS, summary[2], OKAY);
    expect_read(DROPS, summary[3], OKAY);
    expect_read(SATURATIONS, summary[4], OKAY);
    expect_read(PARITY_ERRORS, summary[5], OKAY);
    expect_read(STATUS, 32'd0, OKAY);
    for (int r = 5; r <= 8; r++) begin
      expect_write(8'(4 * r), $urandom, 4'($urandom));
      expect_read(8'(4 * r), 32'd0, OKAY);
    end
    expect_write(DROP_CAUSE, $urandom, 4'($urandom));
    expect_read(DROP_CAUSE, 32'd0, OKAY);
    if (mat_valid)
      report_error("a matrix beyond the expected ones is waiting at the port");

    if (case_name == "core_reset") begin
      core_reset_phase();
      readout_reset_phase();
    end
    if (case_name == "axi_reset")
      axi_reset_phase();

    if (case_name == "core_reset" && core_rises_met == 0)
      report_error($sformatf("no AXI access presented right after any of %0d rst_n releases", core_rises));
    if (case_name == "axi_reset" && axi_rises_met == 0)
      report_error($sformatf("no AXI access presented right after any of %0d aresetn releases", axi_rises));

    if (case_name == "workload")
      $display("FIGURE symbol_latency_cycles %0d", marker_latency);

    if (summary[7][0]) begin
      worst = -1;
      worst_packet = 0;
      for (int i = 0; i < packet_count; i++) begin
        packet = int'(packet_list[i][63:32]);
        if (packet >= MAX_PACKETS || last_handshake[packet] < 0) begin
          report_error($sformatf("packets.hex lists packet %0d, which gave no matrix", packet));
          continue;
        end
        spent = last_handshake[packet] - int'(packet_list[i][31:0]);
        if (spent > worst) begin
          worst = spent;
          worst_packet = packet;
        end
      end
      if (worst < 0)
        report_error("no packet to measure matrix_cycles on");
      else begin
        $display("FIGURE matrix_cycles %0d", worst);
        if (worst > MATRIX_BOUND)
          report_error($sformatf("packet %0d took %0d cycles from its last sample to its last matrix, bound %0d",
                                 worst_packet, worst, MATRIX_BOUND));
      end
    end

    end_run("");
  endtask

  // Reset phases of the core_reset and axi_reset runs

  // Idle lines up to the given one, random data on the chains
  task automatic extend_stimulus(input int lines);
    if (lines > MAX_LINES)
      end_run($sformatf("reset phase needs %0d lines, the table has %0d", lines, MAX_LINES));
    for (int k = stimulus_lines; k < lines; k++) begin
      stimulus[k] = idle_line(1'b1, 1'b1, 1'b1);
      for (int c = 0; c < 4; c++)
        stimulus[k][49 * c +: 48] = {$urandom, $urandom};
    end
    stimulus_lines = lines;
    tail_line = idle_line(1'b1, 1'b1, 1'b1);
  endtask

  function automatic void place_field(input int packet, input int chain, input int at, input int length);
    for (int k = 0; k < length; k++)
      stimulus[at + k][49 * chain +: 49] = donor_stimulus[donor_first[packet][chain] + k][49 * chain +: 49];
  endfunction

  function automatic int donor_start(input int packet);
    int first;
    first = donor_first[packet][0];
    for (int c = 1; c < 4; c++)
      if (donor_first[packet][c] < first)
        first = donor_first[packet][c];
    return first;
  endfunction

  task automatic expect_packet(input int packet);
    int found;

    found = 0;
    for (int m = 0; m < donor_matrices; m++)
      if (donor_expected[m][527:520] == donor_packet_list[packet][39:32]) begin
        expected[expected_count] = donor_expected[m];
        expected_count++;
        found++;
      end
    if (found != 128)
      end_run($sformatf("%s packet %0d has %0d expected matrices", DONOR_CASE, packet, found));
  endtask

  task automatic write_donor_config();
    for (int r = 1; r <= 3; r++)
      expect_write(8'(4 * r), donor_config[r], 4'hF);
    for (int r = 1; r <= 3; r++)
      expect_read(8'(4 * r), donor_config[r], OKAY);
  endtask

  // A read and a write presented together at the first aclk edge at or after the given cycle. That edge must
  // be the wanted one, and both must be accepted by the edge given as the limit.
  task automatic access_pair(input int at, input int limit, input logic [7:0] read_address, input logic [31:0] read_value,
                             input logic [7:0] write_address, input logic [31:0] write_value);
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_lost;
    bit read_lost;
    int write_accepted;
    int read_accepted;
    int presented;

    wait_until(at);
    presented = next_aclk_edge();
    if (presented != at)
      report_error($sformatf("accesses meant for cycle %0d presented at %0d", at, presented));
    fork
      axi_write(write_address, write_value, 4'hF, 0, write_response, write_lost, write_accepted);
      axi_read(read_address, 0, data, read_response, read_lost, read_accepted);
    join
    if (write_accepted > limit || read_accepted > limit)
      report_error($sformatf("accesses presented at %0d accepted at %0d (write) and %0d (read), limit %0d", presented,
                             write_accepted, read_accepted, limit));
    if (write_lost || write_response !== OKAY)
      report_error($sformatf("write to 0x%02h presented at %0d: lost %b, response %0d", write_address, presented,
                             write_lost, write_response));
    if (read_lost || read_response !== OKAY || data !== read_value)
      report_error($sformatf("read of 0x%02h presented at %0d: lost %b, response %0d, data %h, expected %h", read_address,
                             presented, read_lost, read_response, data, read_value));
  endtask

  // rst_n alone, twice. The first reset comes in packet B's field while packet A is in its transform and a read
  // and a write response are held, and B's valid falls in the last cycle that the flops are still in reset.
  // Packet C then starts on all four chains in the first cycle after the reset, with a read and a write. The
  // second reset is released so that chains 0 and 1 start one cycle too early and chains 2 and 3 just in time.
  task automatic core_reset_phase();
    int base;
    int shift;
    int reset_from;
    int release_at;
    int aligned;
    int second_from;
    int second_release;
    int phase_end;
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_lost;
    bit read_lost;
    int write_accepted;
    int read_accepted;

    aligned = -1;
    for (int i = 0; i < donor_packets && aligned < 0; i++)
      if (donor_first[i][0] == donor_first[i][1] && donor_first[i][0] == donor_first[i][2] &&
          donor_first[i][0] == donor_first[i][3])
        aligned = i;
    if (aligned < 0)
      end_run($sformatf("%s has no packet without chain skew", DONOR_CASE));

    base = next_aclk_edge() + 40;
    shift = base + 400 - donor_start(0);
    reset_from = donor_start(1) + shift + 1500;
    if ((reset_from + 8 + CORE_RESET_LATENCY) % 2 != 0)
      reset_from++;
    release_at = reset_from + 8;
    second_from = release_at + CORE_RESET_LATENCY + 3072 + 2700;
    if ((second_from + 4 + CORE_RESET_LATENCY) % 2 == 0)
      second_from++;
    second_release = second_from + 4;
    phase_end = second_release + CORE_RESET_LATENCY + 3072 + DRAIN_CYCLES + 10;

    extend_stimulus(phase_end);
    schedule_bursts(base + 60, 1, 23);
    for (int c = 0; c < 4; c++) begin
      place_field(0, c, donor_first[0][c] + shift, 3072);
      place_field(1, c, donor_first[1][c] + shift, release_at + 2 - (donor_first[1][c] + shift));
      place_field(aligned, c, release_at + CORE_RESET_LATENCY, 3072);
      place_field(aligned, c, second_release + CORE_RESET_LATENCY - (c < 2 ? 1 : 0), 3072);
    end
    schedule_core_reset(reset_from, release_at - reset_from);
    schedule_core_reset(second_from, second_release - second_from);
    expect_packet(aligned);
    watchdog_cycle = phase_end + 4000;
    $display("note cycle %0d: rst_n low at %0d to %0d and %0d to %0d, packet C from %0d", cycle, reset_from,
             release_at - 1, second_from, second_release - 1, release_at + CORE_RESET_LATENCY);

    wait_until(base);
    write_donor_config();
    wait_until(base + 120);
    expect_read(DROPS, 32'd1, OKAY);
    expect_read(DROP_CAUSE, ARRIVAL, OKAY);

    // Responses held across the reset: the AXI side keeps them
    wait_until(reset_from - 8);
    fork
      axi_write(NOISE_FACTOR, donor_config[3], 4'hF, 7, write_response, write_lost, write_accepted);
      axi_read(ROW_SHIFT, 7, data, read_response, read_lost, read_accepted);
    join
    if (write_accepted >= reset_from || read_accepted >= reset_from || read_accepted + 16 < reset_from + 4)
      report_error($sformatf("held accesses accepted at %0d and %0d do not span the reset from %0d", write_accepted,
                             read_accepted, reset_from));
    if (write_lost || write_response !== OKAY || read_lost || read_response !== OKAY || data !== donor_config[1])
      report_error($sformatf("responses held across rst_n: write lost %b response %0d, read lost %b response %0d data %h",
                             write_lost, write_response, read_lost, read_response, data));

    // First cycle after the reset, an aclk edge: the ready flags follow one aclk edge later
    access_pair(release_at + CORE_RESET_LATENCY, release_at + CORE_RESET_LATENCY + 2, NOISE_RANGE, RESET_VALUE[2],
                ROW_SHIFT, donor_config[1]);
    expect_write(NOISE_RANGE, donor_config[2], 4'hF);
    expect_write(NOISE_FACTOR, donor_config[3], 4'hF);
    for (int r = 1; r <= 3; r++)
      expect_read(8'(4 * r), donor_config[r], OKAY);
    expect_read(PACKETS, 32'd0, OKAY);
    expect_read(DROPS, 32'd0, OKAY);
    expect_read(DROP_CAUSE, 32'd0, OKAY);
    expect_read(STATUS, 32'd0, OKAY);

    wait (matrix_count >= expected_count);
    wait_aclk();
    expect_read(PACKETS, 32'd1, OKAY);

    // Second reset: one early pair of chains, so the packet is dropped. Its end falls between aclk edges.
    access_pair(second_release + CORE_RESET_LATENCY + 1, second_release + CORE_RESET_LATENCY + 3, PACKETS, 32'd0,
                ROW_SHIFT, 32'h0000_000C);
    expect_read(ROW_SHIFT, 32'h0000_000C, OKAY);
    wait_until(second_release + CORE_RESET_LATENCY + 3072 + 100);
    expect_read(DROPS, 32'd1, OKAY);
    expect_read(DROP_CAUSE, ARRIVAL, OKAY);

    wait (edge_number >= phase_end - 10);
    wait_aclk();
    expect_read(PACKETS, 32'd0, OKAY);
    expect_read(DROPS, 32'd1, OKAY);
    expect_read(DROP_CAUSE, ARRIVAL, OKAY);
    expect_read(SATURATIONS, 32'd0, OKAY);
    expect_read(PARITY_ERRORS, 32'd0, OKAY);
    expect_read(STATUS, 32'd0, OKAY);
    if (mat_valid)
      report_error("a matrix beyond the expected ones is waiting at the port");
  endtask

  // rst_n in the middle of a read-out that flows with mat_ready high, so that the transforms issue a bank read in
  // every cycle up to the reset. The matrices taken before the reset acts must be the packet's first bins in
  // order, and no matrix may follow until the next packet's bin 0: a core reset returns every partition to idle
  // and empties the merge, so no word that a transform had read for the interrupted packet may leave it. The
  // reset is placed 40 cycles after the first matrix of the packet is seen at the port.
  localparam int READOUT_RESET_AFTER = 40;
  localparam int READOUT_RESET_CYCLES = 8;

  task automatic readout_reset_phase();
    int base;
    int shift;
    int first_field;
    int rise;
    int reset_from;
    int release_at;
    int next_shift;
    int next_field;
    int phase_end;
    int first_index;
    int taken;

    base = next_aclk_edge() + 40;
    shift = base + 400 - donor_start(0);
    first_field = base + 400;
    phase_end = first_field + 3072 + MATRIX_BOUND + READOUT_RESET_AFTER + READOUT_RESET_CYCLES + CORE_RESET_LATENCY
                + 100 + 3072 + DRAIN_CYCLES + 10;
    extend_stimulus(phase_end);
    for (int c = 0; c < 4; c++)
      place_field(0, c, donor_first[0][c] + shift, 3072);
    first_index = expected_count;
    expect_packet(0);
    watchdog_cycle = phase_end + 4000;

    wait_until(base);
    write_donor_config();

    // The first matrix of the packet is presented with mat_ready high, and the reset follows while the rows
    // still flow.
    wait (edge_number >= first_field + 3072);
    wait (mat_valid);
    rise = edge_number;
    if (rise > first_field + 3072 + MATRIX_BOUND)
      end_run($sformatf("read-out reset: first matrix at %0d, later than the bound", rise));
    reset_from = rise + READOUT_RESET_AFTER;
    release_at = reset_from + READOUT_RESET_CYCLES;
    schedule_core_reset(reset_from, READOUT_RESET_CYCLES);

    // The next packet begins well after the reset, with the donor's configuration written again.
    next_field = release_at + CORE_RESET_LATENCY + 100;
    next_shift = next_field - donor_start(1);
    if (next_field + 3072 + DRAIN_CYCLES > phase_end)
      end_run($sformatf("read-out reset: the next packet at %0d does not fit the phase", next_field));
    for (int c = 0; c < 4; c++)
      place_field(1, c, donor_first[1][c] + next_shift, 3072);
    $display("note cycle %0d: first matrix at %0d, rst_n low at %0d to %0d in its read-out, next packet from %0d",
             cycle, rise, reset_from, release_at - 1, next_field);

    // Once the reset has acted, the rest of the interrupted packet is lost.
    wait (edge_number >= reset_from + CORE_RESET_LATENCY + 2);
    taken = matrix_count - first_index;
    if (taken == 0 || taken >= 128)
      report_error($sformatf("read-out reset: %0d of the packet's 128 matrices taken before the reset acted", taken));
    $display("note cycle %0d: %0d of the packet's 128 matrices taken before the reset acted", cycle, taken);
    expected_count = matrix_count;
    expect_packet(1);

    wait_until(release_at + CORE_RESET_LATENCY + 10);
    write_donor_config();

    wait (matrix_count >= expected_count);
    wait (edge_number >= phase_end - 10);
    wait_aclk();
    expect_read(PACKETS, 32'd1, OKAY);
    expect_read(DROPS, 32'd0, OKAY);
    expect_read(DROP_CAUSE, 32'd0, OKAY);
    expect_read(SATURATIONS, 32'd0, OKAY);
    expect_read(PARITY_ERRORS, 32'd0, OKAY);
    expect_read(STATUS, 32'd0, OKAY);
    if (mat_valid)
      report_error("a matrix beyond the expected ones is waiting at the port");
  endtask

  // aresetn alone, twice. The first reset comes in packet B's field while packet A is in its transform and a
  // read and a write response are held, which must be lost. A read and a write follow in the first cycle after
  // it. The second reset ends so that packet C's first sample comes in the first cycle after it, again with a
  // read and a write. A, B and C must all give their matrices.
  task automatic axi_reset_phase();
    int base;
    int shift;
    int reset_from;
    int release_at;
    int second_from;
    int second_release;
    int c_first;
    int phase_end;
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_lost;
    bit read_lost;
    int write_accepted;
    int read_accepted;

    base = next_aclk_edge() + 40;
    shift = base + 400 - donor_start(0);
    if ((donor_start(2) + shift) % 2 != 0)
      shift++;
    c_first = donor_start(2) + shift;
    reset_from = donor_start(1) + shift + 1500;
    reset_from += reset_from % 2;
    release_at = reset_from + 12;
    second_release = c_first - 4;
    second_from = second_release - 8;
    phase_end = donor_start(2) + shift + 3076 + DRAIN_CYCLES + 10;

    extend_stimulus(phase_end);
    schedule_bursts(base + 60, 1, 23);
    for (int p = 0; p < 3; p++)
      for (int c = 0; c < 4; c++)
        place_field(p, c, donor_first[p][c] + shift, 3072);
    schedule_axi_reset(reset_from, release_at - reset_from);
    schedule_axi_reset(second_from, second_release - second_from);
    for (int p = 0; p < 3; p++)
      expect_packet(p);
    watchdog_cycle = phase_end + 4000;
    $display("note cycle %0d: aresetn low at %0d to %0d and %0d to %0d, packet C from %0d", cycle, reset_from,
             release_at - 1, second_from, second_release - 1, c_first);

    wait_until(base);
    write_donor_config();
    wait_until(base + 120);
    expect_read(DROPS, 32'd1, OKAY);
    expect_read(DROP_CAUSE, ARRIVAL, OKAY);

    // Responses held into the reset are lost
    wait_until(reset_from - 8);
    fork
      axi_write(NOISE_FACTOR, donor_config[3], 4'hF, 100, write_response, write_lost, write_accepted);
      axi_read(NOISE_RANGE, 100, data, read_response, read_lost, read_accepted);
    join
    if (!write_lost || !read_lost)
      report_error($sformatf("responses held across aresetn were not lost (write %b, read %b)", write_lost, read_lost));

    // First cycle after the reset: accepted at once
    access_pair(release_at + 4, release_at + 4, ROW_SHIFT, donor_config[1], NOISE_FACTOR, donor_config[3]);
    for (int r = 1; r <= 3; r++)
      expect_read(8'(4 * r), donor_config[r], OKAY);
    expect_read(DROPS, 32'd1, OKAY);
    expect_read(DROP_CAUSE, ARRIVAL, OKAY);

    // Second reset, ending as packet C begins
    access_pair(c_first, c_first, PACKETS, 32'd1, ROW_SHIFT, donor_config[1]);

    wait (matrix_count >= expected_count);
    wait (edge_number >= phase_end - 10);
    wait_aclk();
    expect_read(PACKETS, 32'd3, OKAY);
    expect_read(DROPS, 32'd1, OKAY);
    expect_read(DROP_CAUSE, ARRIVAL, OKAY);
    expect_read(SATURATIONS, 32'd0, OKAY);
    expect_read(PARITY_ERRORS, 32'd0, OKAY);
    expect_read(STATUS, 32'd0, OKAY);
    for (int r = 1; r <= 3; r++)
      expect_read(8'(4 * r), donor_config[r], OKAY);
    if (mat_valid)
      report_error("a matrix beyond the expected ones is waiting at the port");
  endtask

  // Directed AXI run

  task automatic schedule_core_reset(input int from, input int length);
    for (int k = from; k < from + length; k++)
      stimulus[k][197] = 1'b0;
  endtask

  task automatic schedule_axi_reset(input int from, input int length);
    for (int k = from; k < from + length; k++)
      stimulus[k][198] = 1'b0;
  endtask

  // Malformed fields of three cycles: even bursts on all four chains at once, odd ones on a single chain. Each
  // is one dropped packet.
  task automatic schedule_bursts(input int from, input int count, input int spacing);
    for (int i = 0; i < count; i++)
      for (int k = from + i * spacing; k < from + i * spacing + 3; k++)
        for (int c = 0; c < 4; c++)
          if (i % 2 == 0 || c == (i / 2) % 4) begin
            stimulus[k][49 * c +: 48] = {16{3'($urandom)}};
            stimulus[k][49 * c + 48] = 1'b1;
          end
  endtask

  task automatic check_registers();
    for (int r = 0; r < REGISTERS; r++)
      expect_read(8'(4 * r), register_model[r], OKAY);
  endtask

  task automatic axi_directed();
    logic [31:0] value;
    logic [3:0] strobes;
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_lost;
    bit read_lost;
    int write_accepted;
    int read_accepted;
    int first;
    int last;
    int total;
    logic [31:0] patterns [5];

    for (int r = 0; r < REGISTERS; r++)
      register_model[r] = RESET_VALUE[r];
    wait_until(16);

    // Reset values, with byte address bits 1:0 ignored
    check_registers();
    for (int r = 0; r < REGISTERS; r++)
      expect_read(8'(4 * r + 1 + r % 3), register_model[r], OKAY);

    // Unmapped addresses
    for (int a = 4 * REGISTERS; a < 256; a += 4) begin
      expect_read(8'(a + $urandom_range(3, 0)), 32'd0, SLVERR);
      expect_write(8'(a + $urandom_range(3, 0)), $urandom, 4'hF);
    end
    check_registers();

    // Whole-word writes
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, $urandom};
    for (int r = 1; r <= 3; r++)
      for (int p = 0; p < 5; p++) begin
        expect_write(8'(4 * r), patterns[p], 4'hF);
        register_model[r] = patterns[p] & WRITE_MASK[r];
        expect_read(8'(4 * r), register_model[r], OKAY);
      end

    // Byte strobes
    for (int r = 1; r <= 3; r++) begin
      expect_write(8'(4 * r), 32'd0, 4'hF);
      register_model[r] = 32'd0;
      for (int b = 0; b < 5; b++) begin
        strobes = b < 4 ? 4'(1 << b) : 4'h0;
        value = b < 4 ? 32'hFFFF_FFFF : 32'd0;
        expect_write(8'(4 * r), value, strobes);
        for (int lane = 0; lane < 4; lane++)
          if (strobes[lane])
            register_model[r][8 * lane +: 8] = value[8 * lane +: 8] & WRITE_MASK[r][8 * lane +: 8];
        expect_read(8'(4 * r), register_model[r], OKAY);
      end
      for (int n = 0; n < 4; n++) begin
        value = $urandom;
        strobes = 4'($urandom);
        expect_write(8'(4 * r), value, strobes);
        for (int lane = 0; lane < 4; lane++)
          if (strobes[lane])
            register_model[r][8 * lane +: 8] = value[8 * lane +: 8] & WRITE_MASK[r][8 * lane +: 8];
        expect_read(8'(4 * r), register_model[r], OKAY);
      end
    end

    // Read-only registers ignore writes, and no write sets a bit of DROP_CAUSE
    expect_write(ID, 32'hFFFF_FFFF, 4'hF);
    expect_write(STATUS, 32'hFFFF_FFFF, 4'hF);
    expect_write(THRESHOLD, 32'hFFFF_FFFF, 4'hF);
    expect_write(DROP_CAUSE, 32'hFFFF_FFFF, 4'hF);
    check_registers();

    // Read and write of one register accepted in one cycle: the read returns the old value
    for (int r = 1; r <= 3; r++) begin
      value = $urandom;
      fork
        axi_write(8'(4 * r), value, 4'hF, 0, write_response, write_lost, write_accepted);
        axi_read(8'(4 * r), 0, data, read_response, read_lost, read_accepted);
      join
      if (write_accepted != read_accepted)
        report_error($sformatf("read and write of 0x%02h accepted in cycles %0d and %0d", 4 * r, read_accepted,
                               write_accepted));
      if (write_lost || read_lost || write_response !== OKAY || read_response !== OKAY)
        report_error($sformatf("read and write of 0x%02h gave responses %0d and %0d", 4 * r, read_response,
                               write_response));
      if (data !== register_model[r])
        report_error($sformatf("read of 0x%02h beside a write returned %h, expected the old value %h", 4 * r, data,
                               register_model[r]));
      register_model[r] = value & WRITE_MASK[r];
      expect_read(8'(4 * r), register_model[r], OKAY);
    end

    // Held responses: a second request waits until the first response is taken
    hold_write_response();
    hold_read_response();

    // Clears racing drops: each pair reads the count and clears it in one cycle, and no drop may be lost
    first = cycle + 20;
    schedule_bursts(first, 40, 23);
    last = first + 40 * 23 + 60;
    total = 0;
    do begin
      fork
        axi_write(DROPS, $urandom, 4'($urandom), 0, write_response, write_lost, write_accepted);
        axi_read(DROPS, 0, data, read_response, read_lost, read_accepted);
      join
      if (write_accepted != read_accepted)
        report_error($sformatf("read and clear of DROPS accepted in cycles %0d and %0d", read_accepted, write_accepted));
      if (write_lost || read_lost || write_response !== OKAY || read_response !== OKAY)
        report_error($sformatf("read and clear of DROPS gave responses %0d and %0d", read_response, write_response));
      total += int'(data);
    end while (cycle < last);
    if (total != 40)
      report_error($sformatf("DROPS counted %0d of 40 malformed fields across its clears", total));
    register_model[10] = ARRIVAL;
    check_registers();

    // The same race on DROP_CAUSE. Drops are further apart than two clears, so each must set the bit for
    // exactly one read.
    expect_read_clear(DROP_CAUSE, ARRIVAL);
    first = cycle + 20;
    schedule_bursts(first, 40, 23);
    last = first + 40 * 23 + 60;
    total = 0;
    do begin
      read_and_clear(DROP_CAUSE, data);
      if (data !== 32'd0 && data !== ARRIVAL)
        report_error($sformatf("DROP_CAUSE read %h between malformed fields", data));
      if (data === ARRIVAL)
        total++;
    end while (cycle < last);
    if (total != 40)
      report_error($sformatf("DROP_CAUSE showed %0d of 40 malformed fields across its clears", total));
    register_model[6] = 32'd40;
    register_model[10] = 32'd0;
    check_registers();

    reset_scopes();
    check_registers();
  endtask

  task automatic hold_write_response();
    int waited;

    s_axi_awaddr = ROW_SHIFT;
    s_axi_wdata = 32'd5;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
    wait_aclk();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (!(ax_awready && ax_wready))
      report_error("write with bready low not accepted at once");

    // Second write while the response waits
    wait_aclk();
    s_axi_wdata = 32'd6;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    for (int i = 0; i < 4; i++) begin
      wait_aclk();
      if (!ax_bvalid)
        report_error("write response not held while bready is low");
      if (ax_awready || ax_wready)
        report_error("second write accepted while the first response is held");
    end
    s_axi_bready = 1'b1;
    waited = 0;
    do begin
      wait_aclk();
      waited++;
      if (waited > 8)
        end_run("second write not accepted after the first response was taken");
    end while (!(ax_awready && ax_wready));
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    do
      wait_aclk();
    while (!ax_bvalid);
    register_model[1] = 32'd6;
    accesses_done += 2;
    expect_read(ROW_SHIFT, register_model[1], OKAY);
  endtask

  task automatic hold_read_response();
    logic [31:0] first_data;
    int waited;

    s_axi_araddr = ROW_SHIFT;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    wait_aclk();
    s_axi_arvalid = 1'b0;
    if (!ax_arready)
      report_error("read with rready low not accepted at once");

    // Read data follows two aclk cycles after acceptance
    wait_aclk();
    wait_aclk();
    first_data = ax_rdata;
    if (!ax_rvalid || first_data !== register_model[1])
      report_error($sformatf("read of ROW_SHIFT gave rvalid %b data %h, expected %h", ax_rvalid, ax_rdata,
                             register_model[1]));
    s_axi_araddr = NOISE_FACTOR;
    s_axi_arvalid = 1'b1;
    for (int i = 0; i < 4; i++) begin
      wait_aclk();
      if (!ax_rvalid || ax_rdata !== first_data)
        report_error("read response not held while rready is low");
      if (ax_arready)
        report_error("second read accepted while the first response is held");
    end
    s_axi_rready = 1'b1;
    waited = 0;
    do begin
      wait_aclk();
      waited++;
      if (waited > 8)
        end_run("second read not accepted after the first response was taken");
    end while (!ax_arready);
    s_axi_arvalid = 1'b0;
    do
      wait_aclk();
    while (!ax_rvalid);
    if (ax_rdata !== register_model[3])
      report_error($sformatf("second read returned %h, expected NOISE_FACTOR %h", ax_rdata, register_model[3]));
    accesses_done += 2;
  endtask

  // aresetn alone keeps the configuration and the counters, rst_n alone returns them to reset values
  task automatic reset_scopes();
    logic [31:0] data;
    logic [1:0] response;
    bit lost;
    int accepted;
    int from;

    expect_write(ROW_SHIFT, 32'h0000_000B, 4'hF);
    expect_write(NOISE_RANGE, 32'h0033_0011, 4'hF);
    expect_write(NOISE_FACTOR, 32'h0000_0123, 4'hF);
    register_model[1] = 32'h0000_000B;
    register_model[2] = 32'h0033_0011;
    register_model[3] = 32'h0000_0123;
    from = cycle + 10;
    schedule_bursts(from, 3, 23);
    wait_until(from + 3 * 23 + 40);
    register_model[6] = 32'd43;
    register_model[10] = ARRIVAL;
    check_registers();

    // AXI reset while a read response is held: the response is lost
    from = next_aclk_edge() + 8;
    schedule_axi_reset(from, 12);
    axi_read(ROW_SHIFT, 100, data, response, lost, accepted);
    if (!lost)
      report_error("read response held across aresetn was not lost");
    wait_until(from + 8);
    expect_write(NOISE_FACTOR, 32'h0000_0077, 4'hF);
    register_model[3] = 32'h0000_0077;
    if (axi_rises_met == 0)
      report_error("the write during aresetn was not presented right after its release");
    check_registers();

    // Core reset in the cycle a write is accepted: the response is still OKAY. The write carries the reset value,
    // because whether it survives is left open.
    from = next_aclk_edge() + 2;
    schedule_core_reset(from, 12);
    wait_until(from);
    expect_write(NOISE_RANGE, RESET_VALUE[2], 4'hF);
    wait_until(from + 8);
    for (int r = 0; r < REGISTERS; r++)
      register_model[r] = RESET_VALUE[r];
    expect_read(ROW_SHIFT, register_model[1], OKAY);
    if (core_rises_met == 0)
      report_error("the read during rst_n was not presented right after its release");
  endtask

  // Directed DROP_CAUSE run

  localparam int SWEEP = 24;
  localparam int LONG = 4;

  function automatic void place_samples(input int chain, input int at, input int length);
    for (int k = at; k < at + length; k++) begin
      stimulus[k][49 * chain +: 48] = {$urandom, $urandom};
      stimulus[k][49 * chain + 48] = 1'b1;
    end
  endfunction

  function automatic void hold_matrices(input int from, input int length);
    for (int k = from; k < from + length; k++)
      stimulus[k][196] = 1'b0;
  endfunction

  task automatic expect_drops(input logic [31:0] count, input logic [31:0] causes);
    expect_read(DROPS, count, OKAY);
    expect_read(DROP_CAUSE, causes, OKAY);
  endtask

  task automatic clear_drops();
    expect_write(DROPS, $urandom, 4'($urandom));
    expect_write(DROP_CAUSE, $urandom, 4'($urandom));
    expect_drops(32'd0, 32'd0);
  endtask

  // A three-cycle field on all four chains, offset cycles later than at offset 0, meets a clear of one register at
  // a fixed aclk edge. kept tells whether that register still holds the drop afterwards. The other register must
  // show the drop in any case.
  task automatic clear_across_drop(input logic [7:0] address, input int offset, output bit kept);
    logic [31:0] data;
    logic [1:0] response;
    bit lost;
    int accepted;
    int at;

    at = next_aclk_edge() + 40;
    schedule_bursts(at - SWEEP + offset, 1, 0);
    wait_until(at);
    axi_write(address, $urandom, 4'($urandom), 0, response, lost, accepted);
    if (accepted != at || lost || response !== OKAY)
      report_error($sformatf("clear of 0x%02h meant for cycle %0d: accepted %0d, lost %b, response %0d", address, at,
                             accepted, lost, response));
    wait_until(at + 40);
    expect_read(address == DROPS ? DROP_CAUSE : DROPS, address == DROPS ? ARRIVAL : 32'd1, OKAY);
    axi_read(address, 0, data, response, lost, accepted);
    if (lost || response !== OKAY || (data !== 32'd0 && data !== (address == DROPS ? 32'd1 : ARRIVAL)))
      report_error($sformatf("read of 0x%02h after a clear across a drop returned %h with response %0d", address,
                             data, response));
    kept = data !== 32'd0;
    clear_drops();
  endtask

  // Both registers must go from losing the drop to keeping it at the same burst offset, because the bit and the
  // count are set in one cycle and both keep what comes in the cycle of their clear.
  task automatic sweep_clears();
    bit kept [2][SWEEP];
    int first_kept [2];
    logic [7:0] address [2];

    address = '{DROPS, DROP_CAUSE};
    for (int r = 0; r < 2; r++) begin
      for (int offset = 0; offset < SWEEP; offset++)
        clear_across_drop(address[r], offset, kept[r][offset]);
      first_kept[r] = -1;
      for (int offset = 0; offset < SWEEP; offset++)
        if (kept[r][offset] && first_kept[r] < 0)
          first_kept[r] = offset;
      for (int offset = 0; offset < SWEEP; offset++)
        if (first_kept[r] <= 0 || kept[r][offset] != (offset >= first_kept[r])) begin
          report_error($sformatf("clears of 0x%02h across a drop do not go from losing it to keeping it (first kept %0d)",
                                 address[r], first_kept[r]));
          break;
        end
    end
    $display("note cycle %0d: clears keep the drop from burst offset %0d (DROPS) and %0d (DROP_CAUSE)", cycle,
             first_kept[0], first_kept[1]);
    if (first_kept[0] != first_kept[1])
      report_error($sformatf("a clear keeps a drop from offset %0d in DROPS but from %0d in DROP_CAUSE", first_kept[0],
                             first_kept[1]));
  endtask

  // A packet on chains 0 to 2 only, so the fourth ready report never comes
  task automatic missing_chain();
    int start;

    start = next_aclk_edge() + 40;
    for (int c = 0; c < 3; c++)
      place_samples(c, start, 3072);
    wait_until(start + 3072 + 60);
    expect_drops(32'd1, ARRIVAL);
    expect_read(STATUS, 32'd0, OKAY);
    clear_drops();
  endtask

  // Chain 0 runs LONG cycles over while the partitions are idle, so the packet has started when its error comes
  task automatic abort_running(input logic [31:0] count, input logic [31:0] causes);
    int start;

    start = next_aclk_edge() + 40;
    place_samples(0, start, 3072 + LONG);
    for (int c = 1; c < 4; c++)
      place_samples(c, start, 3072);
    wait_until(start + 3072 + 60);
    expect_drops(count, causes);
    expect_read(STATUS, 32'd0, OKAY);
  endtask

  // Workload packet 0 is held by mat_ready low while two packets wait behind it. The first is dropped by the
  // long field of chain 0, the second by the deadline when a malformed field begins, which is dropped later.
  task automatic drop_waiting();
    int shift;
    int last_sample;
    int first;
    int second;
    int newer;

    shift = next_aclk_edge() + 40 - donor_start(0);
    for (int c = 0; c < 4; c++)
      place_field(0, c, donor_first[0][c] + shift, 3072);
    expect_packet(0);
    last_sample = int'(donor_packet_list[0][31:0]) + shift;
    first = last_sample + 20;
    place_samples(0, first, 3072 + LONG);
    for (int c = 1; c < 4; c++)
      place_samples(c, first, 3072);
    second = first + 3072 + LONG + 20;
    for (int c = 0; c < 4; c++)
      place_samples(c, second, 3072);
    newer = second + 3072 + 100;
    for (int c = 0; c < 4; c++)
      place_samples(c, newer, 200);
    hold_matrices(last_sample + 1000, newer + 300 - (last_sample + 1000));

    wait_until(first + 3072 + 60);
    expect_drops(32'd1, WAITING);
    expect_read(STATUS, 32'd1, OKAY);
    clear_drops();

    wait_until(second + 3072 + 40);
    expect_read(STATUS, 32'd3, OKAY);
    wait_until(newer + 100);
    expect_drops(32'd1, WAITING);
    wait_until(newer + 260);
    expect_drops(32'd2, WAITING | ARRIVAL);
    expect_read(STATUS, 32'd1, OKAY);

    wait (matrix_count >= expected_count);
    wait_aclk();
    expect_read(PACKETS, 32'd1, OKAY);
    expect_read(STATUS, 32'd0, OKAY);
  endtask

  // The running packet's long field on chain 0 and a malformed field on chain 1 that ends near the same cycle.
  // Chain 0 starts 4 cycles late, so its field cycle 3072 is the cycle in which chain 1's valid falls at offset 0.
  task automatic abort_and_arrival(input int offset, input logic [31:0] count, input logic [31:0] causes);
    int start;

    start = next_aclk_edge() + 40;
    place_samples(0, start + 4, 3072 + LONG);
    for (int c = 1; c < 4; c++)
      place_samples(c, start, 3072);
    place_samples(1, start + 3073, 3 + offset);
    wait_until(start + 3080 + 60);
    expect_drops(count, causes);
    expect_read(STATUS, 32'd0, OKAY);
  endtask

  task automatic drop_cause_directed();
    int from;

    wait_until(16);
    expect_drops(32'd0, 32'd0);
    write_donor_config();

    sweep_clears();
    missing_chain();

    drop_waiting();

    // All three bits, then each reset alone
    abort_running(32'd3, ARRIVAL | WAITING | ABORT);
    from = next_aclk_edge() + 8;
    schedule_axi_reset(from, 12);
    wait_until(from + 8);
    expect_drops(32'd3, ARRIVAL | WAITING | ABORT);
    from = next_aclk_edge() + 8;
    schedule_core_reset(from, 12);
    wait_until(from + 8);
    expect_drops(32'd0, 32'd0);

    abort_running(32'd1, ABORT);
    clear_drops();

    // Two causes in one cycle somewhere in the sweep
    for (int offset = -2; offset <= 3; offset++) begin
      abort_and_arrival(offset, 32'd2, ARRIVAL | ABORT);
      if (offset < 3)
        clear_drops();
    end
    expect_read_clear(DROP_CAUSE, ARRIVAL | ABORT);
    expect_read_clear(DROPS, 32'd2);
    end_run("");
  endtask

  // Directed run of AXI requests at a core reset

  function automatic int aclk_edge_from(input int edge_cycle);
    return edge_cycle + edge_cycle % 2;
  endfunction

  // rst_n is low for length cycles from cycle from, and a write of 0x11 to ROW_SHIFT and a read of ID are
  // presented from cycle from + offset. Neither may be accepted at an aclk edge that ends a cycle in which the
  // register logic is in the core reset, and the write counts only if it is accepted after that reset.
  task automatic request_at_reset(input int from, input int length, input int offset, inout int earlier,
                                  inout int later);
    int rise;
    int inside_first;
    int inside_last;
    int presented;
    int limit;
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_lost;
    bit read_lost;
    int write_accepted;
    int read_accepted;

    rise = from + length;
    inside_first = from + CORE_RESET_LATENCY;
    inside_last = rise + CORE_RESET_LATENCY - 1;
    presented = from + offset;
    limit = aclk_edge_from(rise + CORE_RESET_LATENCY + 2);
    if (aclk_edge_from(presented) > limit)
      limit = aclk_edge_from(presented);
    schedule_core_reset(from, length);

    while (edge_number + 1 < presented) begin
      @(posedge clk);
      #(drive_delay_ns);
    end
    fork
      axi_write(ROW_SHIFT, 32'h0000_0011, 4'hF, 0, write_response, write_lost, write_accepted);
      axi_read(ID, 0, data, read_response, read_lost, read_accepted);
    join

    if (write_accepted >= inside_first && write_accepted <= inside_last)
      report_error($sformatf("write presented at %0d accepted at %0d, with the register logic in reset from %0d to %0d",
                             presented, write_accepted, inside_first, inside_last));
    if (read_accepted >= inside_first && read_accepted <= inside_last)
      report_error($sformatf("read presented at %0d accepted at %0d, with the register logic in reset from %0d to %0d",
                             presented, read_accepted, inside_first, inside_last));
    if (write_accepted > limit || read_accepted > limit)
      report_error($sformatf("requests presented at %0d accepted at %0d (write) and %0d (read), limit %0d", presented,
                             write_accepted, read_accepted, limit));
    if (write_lost || write_response !== OKAY)
      report_error($sformatf("write presented at %0d: lost %b, response %0d", presented, write_lost, write_response));
    if (read_lost || read_response !== OKAY || data !== RESET_VALUE[0])
      report_error($sformatf("read of ID presented at %0d: lost %b, response %0d, data %h", presented, read_lost,
                             read_response, data));

    wait_until(rise + 16);
    if (write_accepted > inside_last) begin
      expect_read(ROW_SHIFT, 32'h0000_0011, OKAY);
      later++;
    end
    else if (write_accepted < inside_first) begin
      expect_read(ROW_SHIFT, RESET_VALUE[1], OKAY);
      earlier++;
    end
  endtask

  // Resets of 3, 4, 5 and 8 cycles in both aclk phases, with requests presented in every cycle from the fall
  // until the first after the register logic leaves reset, and a few more
  task automatic axi_core_reset_directed();
    int lengths [4];
    int from;
    int earlier;
    int later;
    int trials;

    lengths = '{3, 4, 5, 8};
    earlier = 0;
    later = 0;
    trials = 0;
    wait_until(16);
    for (int phase = 0; phase < 2; phase++)
      foreach (lengths[i])
        for (int offset = 0; offset <= lengths[i] + CORE_RESET_LATENCY + 4; offset++) begin
          from = aclk_edge_from(next_aclk_edge() + 20) + phase;
          request_at_reset(from, lengths[i], offset, earlier, later);
          trials++;
        end
    $display("note cycle %0d: %0d requests at a core reset, writes accepted %0d before it acted and %0d after it",
             cycle, trials, earlier, later);
    if (later == 0 || trials != earlier + later)
      report_error($sformatf("of %0d writes, %0d were accepted before the reset and %0d after it", trials, earlier,
                             later));
    end_run("");
  endtask

  task automatic setup_directed();
    stimulus_lines = MAX_LINES;
    for (int k = 0; k < MAX_LINES; k++)
      stimulus[k] = idle_line(1'($urandom), k >= 8, k >= 8);
    tail_line = idle_line(1'b1, 1'b1, 1'b1);
    watchdog_cycle = 40000;
  endtask


  initial begin
    for (int p = 0; p < MAX_PACKETS; p++)
      last_handshake[p] = -1;
    for (int i = 0; i < 4; i++) begin
      sym_data_history[i] = '0;
      sym_valid_history[i] = 1'b0;
    end

    if (!$value$plusargs("case=%s", case_name))
      end_run("no +case=NAME given");
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("tree=%s", tree));
    drive_delay_ns = period_ns / 8.0;

    if (case_name == "axi" || case_name == "drop_cause")
      setup_directed();
    else
      load_case();
    if (case_name == "core_reset" || case_name == "axi_reset" || case_name == "drop_cause")
      load_donor();
    if (case_name == "drop_cause")
      watchdog_cycle = 60000;

    fork
      run_clocks();
      play();
    join_none
    running = 1'b1;

    if (case_name == "axi") begin
      axi_directed();
      axi_core_reset_directed();
    end
    else if (case_name == "drop_cause")
      drop_cause_directed();
    else
      run_case();
  end

endmodule
