// Unit testbench of the top's own units, around behavioural partitions
`timescale 1ns / 1ps

module desna_ce_top_tb;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_ROW_SHIFT = 8'h04;
  localparam logic [7:0] ADDRESS_NOISE_RANGE = 8'h08;
  localparam logic [7:0] ADDRESS_NOISE_FACTOR = 8'h0C;
  localparam logic [7:0] ADDRESS_STATUS = 8'h10;
  localparam logic [7:0] ADDRESS_PACKETS = 8'h14;
  localparam logic [7:0] ADDRESS_DROPS = 8'h18;
  localparam logic [7:0] ADDRESS_SATURATIONS = 8'h1C;
  localparam logic [7:0] ADDRESS_PARITY_ERRORS = 8'h20;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h24;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Stand-in command bits on smp_data
  localparam int BEGIN = 0;
  localparam int READY = 1;
  localparam int ERROR = 2;
  localparam int SATURATED = 3;
  localparam logic [3:0] FLAG_INVERT = 4'b0001;
  localparam logic [3:0] FLAG_HOLD_ROWS = 4'b0010;
  localparam logic [3:0] FLAG_HOLD_BUSY = 4'b0100;
  localparam logic [3:0] FLAG_SHORT = 4'b1000;

  // Ports
  logic         clk;
  logic         aclk;
  logic         rst_n;
  logic         aresetn;
  logic [47:0]  chain_data [4];
  logic [3:0]   chain_valid;
  logic [511:0] mat_data;
  logic [6:0]   mat_bin;
  logic         mat_valid;
  logic         mat_ready;
  logic [239:0] sym_in_data;
  logic         sym_in_valid;
  logic [239:0] sym_out_data;
  logic         sym_out_valid;
  logic [7:0]   awaddr;
  logic         awvalid;
  logic         awready;
  logic [31:0]  wdata;
  logic [3:0]   wstrb;
  logic         wvalid;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready;
  logic [7:0]   araddr;
  logic         arvalid;
  logic         arready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         rvalid;
  logic         rready;
  logic [7:0]   scan_out;

  // Testbench state
  int           cycle;
  int           errors;
  logic [31:0]  level [4];
  logic [3:0]   flags [4];
  logic [15:0]  schedule [int];
  logic [15:0]  pulses;

  logic [63:0]  expected_tags [$];
  int           expected_rows [$];
  int           expected_bin;
  int           matrices_seen;

  int           begin_seen [4];
  int           start_seen;
  int           starts_total;
  int           aborts_total;
  int           level_seen;
  int           threshold_seen;
  logic [31:0]  threshold_value;
  int           first_row_seen;
  int           first_matrix_seen;

  logic [239:0] symbol_data_history [2];
  logic         symbol_valid_history [2];
  logic         core_history [2];
  int           symbol_checks;

  // Clocks: aclk toggles on every rising edge of clk in the same process, so the
  // two rising edges fall in one time step with no race between them.
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    cycle = 0;
    forever begin
      #1;
      clk = 1'b1;
      aclk = ~aclk;
      cycle = cycle + 1;
      #1;
      clk = 1'b0;
    end
  end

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
    .sym_in_data   (sym_in_data),
    .sym_in_valid  (sym_in_valid),
    .sym_out_data  (sym_out_data),
    .sym_out_valid (sym_out_valid),
    .s_axi_awaddr  (awaddr),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_araddr  (araddr),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // Commands to the stand-ins. Scheduled pulses are driven just after the rising
  // edge before the one that samples them, so a pulse scheduled two edges ahead
  // from anywhere in the current cycle is never missed.
  always @(posedge clk) begin
    #0.5;
    pulses = schedule.exists(cycle + 1) ? schedule[cycle + 1] : 16'd0;
  end

  for (genvar chain = 0; chain < 4; chain++) begin : g_command
    assign chain_data[chain] = {level[chain], 8'd0, flags[chain], pulses[4 * chain +: 4]};
  end

  always @(negedge clk) begin
    sym_in_data = 240'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    sym_in_valid = 1'($urandom);
  end

  task automatic pulse(input int chain, input int command, input int at_cycle);
    logic [15:0] bits;
    bits = schedule.exists(at_cycle) ? schedule[at_cycle] : 16'd0;
    bits[4 * chain + command] = 1'b1;
    schedule[at_cycle] = bits;
  endtask

  // Begins and readies of one field, offsets counted from two edges ahead
  task automatic field(input int begin_offset [4], input int ready_offset [4], input logic [3:0] chains);
    for (int chain = 0; chain < 4; chain++) begin
      if (chains[chain]) begin
        pulse(chain, BEGIN, cycle + 2 + begin_offset[chain]);
        pulse(chain, READY, cycle + 2 + ready_offset[chain]);
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Returns at the falling edge just before rising edge number at_cycle.
  task automatic wait_until(input int at_cycle);
    while (cycle + 1 < at_cycle) begin
      @(negedge clk);
    end
  endtask

  // AXI master
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    @(negedge clk);
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    wvalid = 1'b1;
    forever begin
      @(posedge aclk);
      if (awready || wready) begin
        break;
      end
    end
    check(awready && wready, "awready and wready differ");
    @(negedge clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    forever begin
      @(posedge aclk);
      if (bvalid && bready) begin
        break;
      end
    end
    response = bresp;
    @(negedge clk);
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge clk);
    araddr = address;
    arvalid = 1'b1;
    forever begin
      @(posedge aclk);
      if (arready) begin
        break;
      end
    end
    @(negedge clk);
    arvalid = 1'b0;
    forever begin
      @(posedge aclk);
      if (rvalid && rready) begin
        break;
      end
    end
    data = rdata;
    response = rresp;
    @(negedge clk);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    check(response == OKAY, $sformatf("write to 0x%02x answered %0d", address, response));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    check(response == OKAY, $sformatf("read of 0x%02x answered %0d", address, response));
    check(data == expected, $sformatf("register 0x%02x reads 0x%08x, expected 0x%08x", address, data, expected));
  endtask

  // Reference threshold
  function automatic logic [31:0] threshold_model(input logic [31:0] levels [4], input logic [15:0] factor);
    logic [33:0] sum;
    logic [31:0] mean;
    logic [47:0] product;
    sum = 34'(levels[0]) + 34'(levels[1]) + 34'(levels[2]) + 34'(levels[3]);
    mean = sum[33:2];
    product = 48'(mean) * 48'(factor);
    threshold_model = (product >> 8) > 48'hFFFF_FFFF ? 32'hFFFF_FFFF : product[39:8];
  endfunction

  // Stand-in observations
  function automatic int chain_bad_commands(input int chain);
    case (chain)
      0: chain_bad_commands = dut.u_chain0.bad_commands;
      1: chain_bad_commands = dut.u_chain1.bad_commands;
      2: chain_bad_commands = dut.u_chain2.bad_commands;
      default: chain_bad_commands = dut.u_chain3.bad_commands;
    endcase
  endfunction

  function automatic logic [18:0] chain_copied_config(input int chain);
    case (chain)
      0: chain_copied_config = {dut.u_chain0.copied_row_shift, dut.u_chain0.copied_noise_first, dut.u_chain0.copied_noise_last};
      1: chain_copied_config = {dut.u_chain1.copied_row_shift, dut.u_chain1.copied_noise_first, dut.u_chain1.copied_noise_last};
      2: chain_copied_config = {dut.u_chain2.copied_row_shift, dut.u_chain2.copied_noise_first, dut.u_chain2.copied_noise_last};
      default: chain_copied_config = {dut.u_chain3.copied_row_shift, dut.u_chain3.copied_noise_first, dut.u_chain3.copied_noise_last};
    endcase
  endfunction

  function automatic logic [31:0] chain_threshold(input int chain);
    case (chain)
      0: chain_threshold = dut.u_chain0.threshold_seen;
      1: chain_threshold = dut.u_chain1.threshold_seen;
      2: chain_threshold = dut.u_chain2.threshold_seen;
      default: chain_threshold = dut.u_chain3.threshold_seen;
    endcase
  endfunction

  // Partition pins as the top samples them
  always @(posedge clk) begin
    for (int chain = 0; chain < 4; chain++) begin
      if (dut.nf_begin[chain]) begin
        begin_seen[chain] = cycle;
      end
    end
    if (dut.nf_start) begin
      start_seen = cycle;
      starts_total++;
    end
    if (dut.nf_abort) begin
      aborts_total++;
    end
    if (dut.nf_level_valid[0]) begin
      level_seen = cycle;
    end
    if (dut.nf_threshold_valid) begin
      threshold_seen = cycle;
      threshold_value = dut.nf_threshold;
    end
    if (dut.row_valid[0] && dut.row_ready[0] && first_row_seen < 0) begin
      first_row_seen = cycle;
    end
  end

  // Matrix scoreboard
  always @(posedge clk) begin
    if (mat_valid && first_matrix_seen < 0) begin
      first_matrix_seen = cycle;
    end
    if (mat_valid && mat_ready) begin
      matrices_seen++;
      if (expected_rows.size() == 0) begin
        check(1'b0, $sformatf("unexpected matrix, bin %0d", mat_bin));
      end else begin
        logic [511:0] expected;
        for (int chain = 0; chain < 4; chain++) begin
          for (int stream = 0; stream < 4; stream++) begin
            expected[32 * (4 * chain + stream) +: 32] = {expected_tags[0][16 * chain +: 16], 5'd0, 2'(stream), 2'd0, 7'(expected_bin)};
          end
        end
        check(mat_bin == 7'(expected_bin), $sformatf("mat_bin %0d, expected %0d", mat_bin, expected_bin));
        check(mat_data == expected, $sformatf("matrix data wrong at bin %0d", expected_bin));
        expected_bin++;
        if (expected_bin == expected_rows[0]) begin
          expected_bin = 0;
          void'(expected_tags.pop_front());
          void'(expected_rows.pop_front());
        end
      end
    end
  end

  // No ready may be high at an aclk edge during the AXI reset, or at one that ends an aclk cycle in which the
  // register logic is in the core reset, which is from four clk cycles after rst_n falls until four after
  // it rises. Bit i of rst_low_edges is set when rst_n was low at the clk edge i + 1 edges back.
  logic [4:0] rst_low_edges = '0;
  int         ready_window_edges = 0;

  always @(posedge clk) begin
    if (aclk) begin
      if (!dut.axi_rst_n) begin
        check(!awready && !wready && !arready, "ready high during the AXI reset");
      end else if (|rst_low_edges[4:3]) begin
        check(!awready && !wready && !arready, "ready high during the core reset");
        ready_window_edges++;
      end
    end
    rst_low_edges = {rst_low_edges[3:0], !rst_n};
  end

  // Symbol bus: exactly two cycles, valid cleared by the core reset
  always @(posedge clk) begin
    if (cycle > 2) begin
      check(sym_out_data == symbol_data_history[1], "symbol data not delayed by two cycles");
      check(sym_out_valid == (symbol_valid_history[1] && core_history[0] && core_history[1]),
            "symbol valid not delayed by two cycles");
      symbol_checks++;
    end
    symbol_data_history[1] = symbol_data_history[0];
    symbol_data_history[0] = sym_in_data;
    symbol_valid_history[1] = symbol_valid_history[0];
    symbol_valid_history[0] = sym_in_valid;
    core_history[1] = core_history[0];
    core_history[0] = dut.core_rst_n;
  end

  task automatic expect_packet(input logic [31:0] levels [4], input int rows);
    expected_tags.push_back({levels[3][15:0], levels[2][15:0], levels[1][15:0], levels[0][15:0]});
    expected_rows.push_back(rows);
  endtask

  task automatic wait_matrices(input int limit);
    int waited;
    waited = 0;
    while (expected_rows.size() != 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check(expected_rows.size() == 0, $sformatf("%0d packets of matrices missing", expected_rows.size()));
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(5);
    rst_n = 1'b1;
    expected_tags.delete();
    expected_rows.delete();
    expected_bin = 0;
    schedule.delete();
    wait_cycles(4);
  endtask

  task automatic set_levels(input logic [31:0] levels [4]);
    for (int chain = 0; chain < 4; chain++) begin
      level[chain] = levels[chain];
    end
  endtask

  // Begins with skew, readies 40 cycles later; returns the rising edge at which
  // the top samples the last ready.
  task automatic clean_field(output int last_ready);
    int begins [4];
    int readies [4];
    begins = '{0, 1, 3, 4};
    readies = '{40, 42, 44, 41};
    last_ready = cycle + 2 + 44 + 1;
    field(begins, readies, 4'b1111);
  endtask

  task automatic run_packet(input logic [31:0] levels [4]);
    int last_ready;
    set_levels(levels);
    expect_packet(levels, 128);
    clean_field(last_ready);
    wait_matrices(600);
  endtask

  // A packet whose partitions stay busy after its last row, until the flags clear
  task automatic run_packet_held(input logic [31:0] levels [4]);
    int last_ready;
    set_levels(levels);
    expect_packet(levels, 128);
    clean_field(last_ready);
    wait_until(last_ready + 5);
    for (int chain = 0; chain < 4; chain++) begin
      flags[chain] = FLAG_HOLD_BUSY;
    end
    wait_matrices(600);
  endtask

  // Tests

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0] response;
    $display("registers");
    expect_register(ADDRESS_ID, 32'h4443_0001);
    expect_register(ADDRESS_ROW_SHIFT, 32'h0000_0008);
    expect_register(ADDRESS_NOISE_RANGE, 32'h005F_0040);
    expect_register(ADDRESS_NOISE_FACTOR, 32'h0000_0100);
    expect_register(ADDRESS_STATUS, 32'h0);
    expect_register(ADDRESS_PACKETS, 32'h0);
    expect_register(ADDRESS_DROPS, 32'h0);
    expect_register(ADDRESS_SATURATIONS, 32'h0);
    expect_register(ADDRESS_PARITY_ERRORS, 32'h0);
    expect_register(ADDRESS_THRESHOLD, 32'h0);

    // Unmapped addresses
    axi_read(8'h28, data, response);
    check(response == SLVERR && data == 32'h0, "read of 0x28 not SLVERR with 0");
    axi_read(8'hFC, data, response);
    check(response == SLVERR && data == 32'h0, "read of 0xFC not SLVERR with 0");
    axi_write(8'h40, 32'hFFFF_FFFF, 4'hF, response);
    check(response == SLVERR, "write to 0x40 not SLVERR");

    // Writable fields, unused bits and strobes
    write_register(ADDRESS_ROW_SHIFT, 32'hFFFF_FFFF);
    expect_register(ADDRESS_ROW_SHIFT, 32'h0000_001F);
    write_register(ADDRESS_NOISE_RANGE, 32'hFFFF_FFFF);
    expect_register(ADDRESS_NOISE_RANGE, 32'h007F_007F);
    write_register(ADDRESS_NOISE_FACTOR, 32'hFFFF_FFFF);
    expect_register(ADDRESS_NOISE_FACTOR, 32'h0000_FFFF);
    axi_write(ADDRESS_NOISE_RANGE, 32'h0012_0034, 4'b0100, response);
    check(response == OKAY, "strobed write not OKAY");
    expect_register(ADDRESS_NOISE_RANGE, 32'h0012_007F);
    axi_write(ADDRESS_NOISE_RANGE, 32'h0056_0021, 4'b0001, response);
    expect_register(ADDRESS_NOISE_RANGE, 32'h0012_0021);
    axi_write(ADDRESS_NOISE_FACTOR, 32'h0000_AB00, 4'b0010, response);
    expect_register(ADDRESS_NOISE_FACTOR, 32'h0000_ABFF);
    axi_write(ADDRESS_NOISE_FACTOR, 32'h0000_00CD, 4'b0001, response);
    expect_register(ADDRESS_NOISE_FACTOR, 32'h0000_ABCD);
    axi_write(ADDRESS_ROW_SHIFT, 32'h0000_0003, 4'b1110, response);
    expect_register(ADDRESS_ROW_SHIFT, 32'h0000_001F);
    axi_write(ADDRESS_ROW_SHIFT, 32'h0000_0003, 4'b0001, response);
    expect_register(ADDRESS_ROW_SHIFT, 32'h0000_0003);

    // Read-only registers ignore writes
    axi_write(ADDRESS_ID, 32'h0, 4'hF, response);
    check(response == OKAY, "write to ID not OKAY");
    axi_write(ADDRESS_STATUS, 32'hFFFF_FFFF, 4'hF, response);
    check(response == OKAY, "write to STATUS not OKAY");
    axi_write(ADDRESS_THRESHOLD, 32'hFFFF_FFFF, 4'hF, response);
    check(response == OKAY, "write to THRESHOLD not OKAY");
    expect_register(ADDRESS_ID, 32'h4443_0001);
    expect_register(ADDRESS_STATUS, 32'h0);
    expect_register(ADDRESS_THRESHOLD, 32'h0);

    // Byte address bits [1:0] are ignored
    expect_register(8'h07, 32'h0000_0003);
    write_register(8'h0E, 32'h0000_0200);
    expect_register(ADDRESS_NOISE_FACTOR, 32'h0000_0200);
  endtask

  task automatic test_channels();
    logic [31:0] data;
    $display("axi channels");

    // Address before data
    @(negedge clk);
    awaddr = ADDRESS_ROW_SHIFT;
    awvalid = 1'b1;
    @(posedge aclk);
    check(awready && wready, "readies low while idle");
    @(negedge clk);
    awvalid = 1'b0;
    @(posedge aclk);
    check(!awready && wready, "readies wrong with the address held");
    @(negedge clk);
    wdata = 32'h0000_000B;
    wstrb = 4'hF;
    wvalid = 1'b1;
    @(posedge aclk);
    check(wready, "data after the address not taken");
    check(!bvalid, "response before the data");
    @(negedge clk);
    wvalid = 1'b0;
    @(posedge aclk);
    check(bvalid && bresp == OKAY, "no response after address then data");
    expect_register(ADDRESS_ROW_SHIFT, 32'h0000_000B);

    // Data before address, with the response held back
    bready = 1'b0;
    @(negedge clk);
    wdata = 32'h0000_0005;
    wvalid = 1'b1;
    @(posedge aclk);
    check(wready, "data alone not taken");
    @(negedge clk);
    wvalid = 1'b0;
    awaddr = ADDRESS_ROW_SHIFT;
    awvalid = 1'b1;
    @(posedge aclk);
    check(awready && !wready, "address after the data not taken alone");
    @(negedge clk);
    awvalid = 1'b0;
    repeat (3) @(posedge aclk);
    check(bvalid && !awready && !wready, "response not held while bready is low");
    @(negedge clk);
    bready = 1'b1;
    @(posedge aclk);
    check(bvalid, "response dropped before bready");
    @(posedge aclk);
    check(!bvalid && awready && wready, "channel not free after the response");
    expect_register(ADDRESS_ROW_SHIFT, 32'h0000_0005);

    // A pending read holds the next one
    rready = 1'b0;
    @(negedge clk);
    araddr = ADDRESS_ID;
    arvalid = 1'b1;
    @(posedge aclk);
    check(arready, "read not taken");
    @(negedge clk);
    araddr = ADDRESS_ROW_SHIFT;
    @(posedge aclk);
    check(!arready, "second read taken while the first is pending");
    check(!rvalid, "read data one cycle early");
    repeat (4) begin
      @(posedge aclk);
      check(!arready, "second read taken while the first is pending");
      check(rvalid && rdata == 32'h4443_0001, "pending read data lost");
    end
    @(negedge clk);
    rready = 1'b1;
    @(posedge aclk);
    check(!arready, "second read taken with the first response");
    @(posedge aclk);
    check(arready, "second read not taken after the first");
    @(negedge clk);
    arvalid = 1'b0;
    @(posedge aclk);
    check(!rvalid, "second read data one cycle early");
    @(posedge aclk);
    check(rvalid && rdata == 32'h0000_0005, "second read data wrong");
    @(posedge aclk);
    check(!rvalid, "read response repeated");

    // Read and write of one register in the same cycle
    @(negedge clk);
    araddr = ADDRESS_NOISE_FACTOR;
    arvalid = 1'b1;
    awaddr = ADDRESS_NOISE_FACTOR;
    awvalid = 1'b1;
    wdata = 32'h0000_0345;
    wstrb = 4'hF;
    wvalid = 1'b1;
    @(posedge aclk);
    check(arready && awready && wready, "read and write not taken together");
    @(negedge clk);
    arvalid = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    @(posedge aclk);
    check(bvalid, "write response of the same cycle missing");
    @(posedge aclk);
    check(rvalid, "read response of the same cycle missing");
    data = rdata;
    check(data == 32'h0000_0200, $sformatf("read beside a write returned 0x%08x, not the old value", data));
    expect_register(ADDRESS_NOISE_FACTOR, 32'h0000_0345);
  endtask

  task automatic test_packet();
    logic [31:0] levels [4];
    int last_ready;
    $display("packet");
    write_register(ADDRESS_ROW_SHIFT, 32'h0000_0005);
    write_register(ADDRESS_NOISE_RANGE, 32'h005A_0003);
    write_register(ADDRESS_NOISE_FACTOR, 32'h0000_0180);
    levels = '{32'd1000, 32'd2000, 32'd3000, 32'd4001};
    set_levels(levels);
    expect_packet(levels, 128);
    first_row_seen = -1;
    first_matrix_seen = -1;
    clean_field(last_ready);
    wait_until(last_ready + 2);
    expect_register(ADDRESS_STATUS, 32'h1);
    wait_matrices(600);
    check(start_seen - last_ready == 3, $sformatf("nf_ready to nf_start %0d cycles", start_seen - last_ready));
    $display("  nf_ready to nf_start: %0d cycles", start_seen - last_ready);
    check(threshold_seen - level_seen == 4, $sformatf("nf_level to nf_threshold %0d cycles", threshold_seen - level_seen));
    $display("  nf_level to nf_threshold: %0d cycles", threshold_seen - level_seen);
    check(first_matrix_seen - first_row_seen <= 4, $sformatf("row to mat_data %0d cycles", first_matrix_seen - first_row_seen));
    $display("  row register to mat_data: %0d cycles", first_matrix_seen - first_row_seen);
    check(threshold_value == 32'd3750, $sformatf("threshold %0d, expected 3750", threshold_value));
    for (int chain = 0; chain < 4; chain++) begin
      check(chain_copied_config(chain) == {5'd5, 7'd3, 7'd90}, $sformatf("chain %0d copied a wrong configuration", chain));
      check(chain_threshold(chain) == 32'd3750, $sformatf("chain %0d took a wrong threshold", chain));
    end
    wait_cycles(4);
    expect_register(ADDRESS_PACKETS, 32'd1);
    expect_register(ADDRESS_THRESHOLD, 32'd3750);
    expect_register(ADDRESS_STATUS, 32'h0);
  endtask

  task automatic test_thresholds();
    logic [31:0] cases [12][4];
    logic [15:0] factors [12];
    logic [31:0] levels [4];
    int last_ready;
    $display("thresholds");
    cases[0] = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    factors[0] = 16'hFFFF;
    cases[1] = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    factors[1] = 16'h0100;
    cases[2] = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    factors[2] = 16'h0101;
    cases[3] = '{32'h8000_0000, 32'h8000_0000, 32'h8000_0000, 32'h8000_0001};
    factors[3] = 16'h0200;
    cases[4] = '{32'd3, 32'd2, 32'd2, 32'd0};
    factors[4] = 16'h0100;
    cases[5] = '{32'd3, 32'd2, 32'd3, 32'd0};
    factors[5] = 16'hFFFF;
    cases[6] = '{32'h1234_5678, 32'h0FED_CBA9, 32'h0000_4321, 32'h7654_0000};
    factors[6] = 16'h0000;
    cases[7] = '{32'h0123_4567, 32'h089A_BCDE, 32'h0F0F_0F0F, 32'h0055_AA55};
    factors[7] = 16'h02C7;
    for (int index = 8; index < 12; index++) begin
      cases[index] = '{$urandom, $urandom, $urandom, $urandom >> index};
      factors[index] = 16'($urandom);
    end
    for (int index = 0; index < 12; index++) begin
      write_register(ADDRESS_NOISE_FACTOR, {16'd0, factors[index]});
      levels = cases[index];
      set_levels(levels);
      expect_packet(levels, 128);
      clean_field(last_ready);
      // A new factor written after the start belongs to the next packet.
      wait_until(last_ready + 4);
      write_register(ADDRESS_NOISE_FACTOR, 32'h0000_1234);
      wait_matrices(600);
      check(threshold_value == threshold_model(levels, factors[index]),
            $sformatf("case %0d: threshold 0x%08x, expected 0x%08x", index, threshold_value,
                      threshold_model(levels, factors[index])));
      expect_register(ADDRESS_THRESHOLD, threshold_model(levels, factors[index]));
    end
  endtask

  task automatic test_drops();
    logic [31:0] levels [4];
    int begins [4];
    int readies [4];
    int starts_before;
    int last_ready;
    $display("drops");
    levels = '{32'h0000_0101, 32'h0000_0202, 32'h0000_0303, 32'h0000_0404};
    set_levels(levels);
    begins = '{0, 1, 2, 3};

    // Chain 3 never reports
    starts_before = starts_total;
    readies = '{40, 41, 42, 0};
    field(begins, readies, 4'b0111);
    wait_cycles(80);
    check(starts_total == starts_before, "packet with a missing report started");
    expect_register(ADDRESS_DROPS, 32'd1);

    // Last report 8 cycles after the first: still in time
    readies = '{40, 48, 41, 42};
    expect_packet(levels, 128);
    field(begins, readies, 4'b1111);
    wait_matrices(600);
    expect_register(ADDRESS_DROPS, 32'd1);

    // 9 cycles: too late, and the late report does not count twice
    starts_before = starts_total;
    readies = '{40, 49, 41, 42};
    field(begins, readies, 4'b1111);
    wait_cycles(80);
    check(starts_total == starts_before, "packet with a late report started");
    expect_register(ADDRESS_DROPS, 32'd2);

    // Early end on chain 2 while receiving, counted at once and only once
    starts_before = starts_total;
    readies = '{40, 41, 0, 42};
    field(begins, readies, 4'b1011);
    pulse(2, BEGIN, cycle + 2 + 2);
    pulse(2, ERROR, cycle + 2 + 20);
    wait_cycles(26);
    expect_register(ADDRESS_DROPS, 32'd3);
    wait_cycles(60);
    check(starts_total == starts_before, "packet with an early end started");
    expect_register(ADDRESS_DROPS, 32'd3);

    // Early end on all four chains
    for (int chain = 0; chain < 4; chain++) begin
      pulse(chain, BEGIN, cycle + 2 + chain);
      pulse(chain, ERROR, cycle + 2 + 20 + chain);
    end
    wait_cycles(40);
    expect_register(ADDRESS_DROPS, 32'd4);

    // A clean packet afterwards runs
    run_packet(levels);
    expect_register(ADDRESS_DROPS, 32'd4);

    // Long field: the error comes after the start and aborts the running packet
    starts_before = starts_total;
    clean_field(last_ready);
    pulse(1, ERROR, last_ready + 10);
    wait_cycles(200);
    check(starts_total == starts_before + 1, "long field did not start");
    check(aborts_total == 1, "long field after the start not aborted");
    expect_register(ADDRESS_DROPS, 32'd5);
    expect_register(ADDRESS_STATUS, 32'h0);

    // Error after the report, before the start: the waiting packet is dropped,
    // while a late second error of the same packet is ignored
    run_packet_held(levels);
    starts_before = starts_total;
    clean_field(last_ready);
    wait_until(last_ready + 4);
    expect_register(ADDRESS_STATUS, 32'h3);
    pulse(3, ERROR, cycle + 2);
    pulse(0, ERROR, cycle + 12);
    wait_cycles(20);
    expect_register(ADDRESS_STATUS, 32'h1);
    for (int chain = 0; chain < 4; chain++) begin
      flags[chain] = 4'd0;
    end
    wait_cycles(20);
    check(starts_total == starts_before, "waiting packet with an error started");
    expect_register(ADDRESS_DROPS, 32'd6);
    expect_register(ADDRESS_STATUS, 32'h0);
    check(chain_bad_commands(0) + chain_bad_commands(1) + chain_bad_commands(2) + chain_bad_commands(3) == 0,
          "nf_start sent to a busy partition");
  endtask

  // A waiting packet, a newer field beginning, and the partitions freed so that
  // the start would reach them `late` cycles after the first nf_begin.
  task automatic deadline_case(input int late, input logic started);
    logic [31:0] levels [4];
    int begins [4];
    int readies [4];
    int last_ready;
    int starts_before;
    int first_begin;
    levels = '{32'h0000_1111, 32'h0000_2222, 32'h0000_3333, 32'h0000_4444};
    run_packet_held(levels);
    clean_field(last_ready);
    wait_until(last_ready + 5);
    starts_before = starts_total;
    if (started) begin
      expect_packet(levels, 128);
    end
    begins = '{0, 2, 1, 4};
    readies = '{3000, 3000, 3000, 3000};
    first_begin = cycle + 2 + 1;
    field(begins, readies, 4'b1111);

    // Partition idle at edge y + 1, sampled at y + 2, nf_start sampled at y + 3
    wait_until(first_begin + late - 3);
    for (int chain = 0; chain < 4; chain++) begin
      flags[chain] = 4'd0;
    end
    wait_cycles(40);
    check(starts_total == starts_before + (started ? 1 : 0),
          $sformatf("start %0d cycles after nf_begin: wrong decision", late));
    if (started) begin
      check(start_seen - begin_seen[0] == late, $sformatf("start %0d cycles after nf_begin", start_seen - begin_seen[0]));
    end
    wait_matrices(600);
    schedule.delete();
  endtask

  task automatic test_deadline();
    $display("deadline");
    deadline_case(16, 1'b1);
    expect_register(ADDRESS_DROPS, 32'd0);
    core_reset();
    deadline_case(17, 1'b0);
    expect_register(ADDRESS_DROPS, 32'd1);
    core_reset();
  endtask

  task automatic test_merge();
    logic [31:0] levels [4];
    int last_ready;
    $display("merge");
    levels = '{32'h0000_A0A0, 32'h0000_B1B1, 32'h0000_C2C2, 32'h0000_D3D3};

    // Random stalls, and chain 1 holding its rows for a while
    set_levels(levels);
    expect_packet(levels, 128);
    clean_field(last_ready);
    wait_until(last_ready + 20);
    flags[1] = FLAG_HOLD_ROWS;
    fork
      begin
        repeat (400) begin
          @(negedge clk);
          mat_ready = 1'($urandom % 3 != 0);
        end
        mat_ready = 1'b1;
      end
      begin
        wait_cycles(30);
        flags[1] = 4'd0;
      end
    join
    wait_matrices(600);

    // A long stall fills every FIFO
    expect_packet(levels, 128);
    clean_field(last_ready);
    @(negedge clk);
    mat_ready = 1'b0;
    wait_cycles(200);
    mat_ready = 1'b1;
    wait_matrices(600);

    // Chain 3 with the other parity: every matrix counts
    write_register(ADDRESS_PARITY_ERRORS, 32'h0);
    flags[3] = FLAG_INVERT;
    run_packet(levels);
    flags[3] = 4'd0;
    wait_cycles(4);
    expect_register(ADDRESS_PARITY_ERRORS, 32'd128);

    // A short packet, then a full one: the bin returns to 0 on the parity change
    for (int chain = 0; chain < 4; chain++) begin
      flags[chain] = FLAG_SHORT;
    end
    set_levels(levels);
    expect_packet(levels, 64);
    clean_field(last_ready);
    wait_until(last_ready + 5);
    for (int chain = 0; chain < 4; chain++) begin
      flags[chain] = 4'd0;
    end
    wait_matrices(600);
    run_packet(levels);
    wait_cycles(4);
    expect_register(ADDRESS_PARITY_ERRORS, 32'd128);
  endtask

  task automatic test_counters();
    logic [31:0] levels [4];
    int handshake;
    int first_pulse;
    int last_pulse;
    int last_ready;
    $display("counters");

    // Four increments a cycle
    first_pulse = cycle + 3;
    for (int offset = 0; offset < 10; offset++) begin
      for (int chain = 0; chain < 4; chain++) begin
        pulse(chain, SATURATED, first_pulse + offset);
      end
    end
    pulse(2, SATURATED, first_pulse + 20);
    wait_cycles(30);
    expect_register(ADDRESS_SATURATIONS, 32'd41);

    // A clear meeting increments keeps the increments of its own cycle. The write
    // pulse follows the handshake edge, and the flags are registered once, so the
    // increments from the pulse at handshake - 1 onwards are kept.
    first_pulse = cycle + 2;
    last_pulse = first_pulse + 40;
    for (int offset = first_pulse; offset <= last_pulse; offset++) begin
      for (int chain = 0; chain < 4; chain++) begin
        pulse(chain, SATURATED, offset);
      end
    end
    wait_cycles(10);
    @(negedge clk);
    awaddr = ADDRESS_SATURATIONS;
    wdata = 32'h0;
    wstrb = 4'h0;
    awvalid = 1'b1;
    wvalid = 1'b1;
    forever begin
      @(posedge aclk);
      if (awready) begin
        break;
      end
    end
    handshake = cycle;
    @(negedge clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    wait_cycles(50);
    expect_register(ADDRESS_SATURATIONS, 32'(4 * (last_pulse - (handshake - 1) + 1)));

    // Saturation at 0xFFFF
    first_pulse = cycle + 2;
    for (int offset = 0; offset < 16400; offset++) begin
      for (int chain = 0; chain < 4; chain++) begin
        pulse(chain, SATURATED, first_pulse + offset);
      end
    end
    wait_cycles(16410);
    expect_register(ADDRESS_SATURATIONS, 32'hFFFF);
    write_register(ADDRESS_SATURATIONS, 32'hFFFF_FFFF);
    expect_register(ADDRESS_SATURATIONS, 32'h0);

    // Clears of the other counters
    write_register(ADDRESS_DROPS, 32'h0);
    expect_register(ADDRESS_DROPS, 32'h0);
    write_register(ADDRESS_PARITY_ERRORS, 32'h0);
    expect_register(ADDRESS_PARITY_ERRORS, 32'h0);

    // PACKETS cleared in the cycle its last matrix leaves
    levels = '{32'h0000_0F01, 32'h0000_0F02, 32'h0000_0F03, 32'h0000_0F04};
    set_levels(levels);
    expect_packet(levels, 128);
    @(negedge clk);
    mat_ready = 1'b0;
    clean_field(last_ready);
    forever begin
      @(negedge clk);
      mat_ready = mat_valid && mat_bin != 7'd127;
      if (mat_valid && mat_bin == 7'd127) begin
        break;
      end
    end
    @(posedge aclk);
    @(negedge clk);
    awaddr = ADDRESS_PACKETS;
    awvalid = 1'b1;
    wvalid = 1'b1;
    @(negedge clk);
    mat_ready = 1'b1;
    @(posedge aclk);
    check(awready && wready && mat_valid, "clear of PACKETS and last matrix not in one cycle");
    @(negedge clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    wait_matrices(10);
    wait_cycles(4);
    expect_register(ADDRESS_PACKETS, 32'd1);
  endtask

  task automatic test_core_reset();
    logic [31:0] levels [4];
    int last_ready;
    int released;
    int accepted;
    $display("core reset");
    write_register(ADDRESS_ROW_SHIFT, 32'h0000_0002);
    write_register(ADDRESS_NOISE_FACTOR, 32'h0000_0321);
    levels = '{32'h0000_5151, 32'h0000_5252, 32'h0000_5353, 32'h0000_5454};
    set_levels(levels);
    run_packet(levels);

    // Packet in the merge with a write response pending
    expect_packet(levels, 128);
    clean_field(last_ready);
    wait_until(last_ready + 40);
    mat_ready = 1'b0;
    wait_cycles(20);
    bready = 1'b0;
    @(negedge clk);
    awaddr = ADDRESS_ROW_SHIFT;
    wdata = 32'h0000_0009;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    @(posedge aclk);
    @(negedge clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    rst_n = 1'b0;
    wait_cycles(5);

    // A read during the reset is held off
    araddr = ADDRESS_ROW_SHIFT;
    arvalid = 1'b1;
    wait_cycles(3);
    check(bvalid, "write response lost by the core reset");
    check(!mat_valid, "matrix valid during the core reset");
    check(!arready, "read taken during the core reset");

    // Release, with the read still presented
    @(posedge aclk);
    @(negedge clk);
    rst_n = 1'b1;
    expected_tags.delete();
    expected_rows.delete();
    expected_bin = 0;
    released = -1;
    accepted = -1;
    // The ready flags see the end of the core reset at an aclk edge, and the read
    // is taken in the aclk cycle that follows it.
    while (accepted < 0) begin
      @(posedge aclk);
      if (arready) begin
        accepted = cycle;
      end
      if (dut.core_rst_n && released < 0) begin
        released = cycle;
      end
    end
    check(accepted - released == 2, $sformatf("read taken %0d clk cycles after the core reset ended", accepted - released));
    @(negedge clk);
    arvalid = 1'b0;
    bready = 1'b1;
    repeat (2) @(posedge aclk);
    check(rvalid && rdata == 32'h0000_0008, "ROW_SHIFT not reset");
    mat_ready = 1'b1;
    expect_register(ADDRESS_NOISE_FACTOR, 32'h0000_0100);
    expect_register(ADDRESS_PACKETS, 32'h0);
    expect_register(ADDRESS_STATUS, 32'h0);
    wait_cycles(200);
    check(!mat_valid, "matrix after the core reset");

    // Packets run again
    run_packet(levels);
    expect_register(ADDRESS_PACKETS, 32'h1);
  endtask

  task automatic test_axi_reset();
    logic [31:0] levels [4];
    int last_ready;
    int released;
    int accepted;
    $display("axi reset");
    write_register(ADDRESS_ROW_SHIFT, 32'h0000_000C);
    levels = '{32'h0000_6161, 32'h0000_6262, 32'h0000_6363, 32'h0000_6464};
    set_levels(levels);
    expect_packet(levels, 128);
    clean_field(last_ready);
    wait_until(last_ready + 30);

    // Pending read lost
    rready = 1'b0;
    @(negedge clk);
    araddr = ADDRESS_ID;
    arvalid = 1'b1;
    @(posedge aclk);
    @(negedge clk);
    arvalid = 1'b0;
    repeat (2) @(posedge aclk);
    check(rvalid, "read not pending");
    @(negedge clk);
    aresetn = 1'b0;
    repeat (6) @(posedge aclk);
    check(!rvalid, "pending read kept through the AXI reset");

    // Request waiting at the release, taken in the first cycle out of reset
    @(negedge clk);
    aresetn = 1'b1;
    awaddr = ADDRESS_NOISE_FACTOR;
    wdata = 32'h0000_0777;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    rready = 1'b1;
    released = -1;
    accepted = -1;
    while (accepted < 0) begin
      @(posedge aclk);
      if (awready) begin
        accepted = cycle;
      end
      if (dut.axi_rst_n && released < 0) begin
        released = cycle;
      end
    end
    check(accepted == released, $sformatf("write taken %0d clk cycles after the AXI reset ended", accepted - released));
    @(negedge clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    @(posedge aclk);
    check(bvalid && bresp == OKAY, "write after the AXI reset not answered");
    wait_matrices(600);
    expect_register(ADDRESS_ROW_SHIFT, 32'h0000_000C);
    expect_register(ADDRESS_NOISE_FACTOR, 32'h0000_0777);
    expect_register(ADDRESS_PACKETS, 32'h1);
  endtask

  // Core resets of 3, 4, 5 and 8 cycles in both aclk phases, with the port idle so that the readies would be
  // high without the reset
  task automatic test_ready_window();
    int lengths [4];
    int checked;
    $display("ready window");
    lengths = '{3, 4, 5, 8};
    checked = ready_window_edges;
    for (int phase = 0; phase < 2; phase++) begin
      foreach (lengths[i]) begin
        @(posedge aclk);
        if (phase == 1) begin
          @(posedge clk);
        end
        @(negedge clk);
        rst_n = 1'b0;
        wait_cycles(lengths[i]);
        rst_n = 1'b1;
        wait_cycles(8);
        check(awready && wready && arready, "readies low after the core reset");
      end
    end
    check(ready_window_edges - checked >= 16, $sformatf("readies judged at %0d aclk edges of the core reset",
                                                        ready_window_edges - checked));
    expected_tags.delete();
    expected_rows.delete();
    expected_bin = 0;
    schedule.delete();
  endtask

  initial begin
    errors = 0;
    rst_n = 1'b0;
    aresetn = 1'b0;
    chain_valid = 4'd0;
    mat_ready = 1'b1;
    awaddr = 8'd0;
    awvalid = 1'b0;
    wdata = 32'd0;
    wstrb = 4'd0;
    wvalid = 1'b0;
    bready = 1'b1;
    araddr = 8'd0;
    arvalid = 1'b0;
    rready = 1'b1;
    expected_bin = 0;
    matrices_seen = 0;
    starts_total = 0;
    aborts_total = 0;
    symbol_checks = 0;
    first_row_seen = -1;
    first_matrix_seen = -1;
    for (int chain = 0; chain < 4; chain++) begin
      level[chain] = 32'd0;
      flags[chain] = 4'd0;
    end
    wait_cycles(8);
    rst_n = 1'b1;
    aresetn = 1'b1;
    wait_cycles(6);

    test_registers();
    test_channels();
    core_reset();
    test_packet();
    core_reset();
    test_thresholds();
    core_reset();
    test_drops();
    core_reset();
    test_deadline();
    test_merge();
    core_reset();
    test_counters();
    core_reset();
    test_core_reset();
    core_reset();
    test_axi_reset();
    test_ready_window();

    wait_cycles(20);
    check(symbol_checks > 1000, "symbol bus not checked");
    check(scan_out == 8'd0, "scan_out not tied low");
    $display("symbol bus checked in %0d cycles, latency 2", symbol_checks);
    if (errors == 0) begin
      $display("TEST PASSED");
    end else begin
      $display("TEST FAILED: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $display("TEST FAILED: watchdog");
    $finish;
  end

endmodule
