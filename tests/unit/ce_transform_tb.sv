// Unit testbench of ce_transform and ce_row_output against the reference model (vectors from
// tests/unit/transform_vectors.py, directory given by +vectors=DIR)
module ce_transform_tb #(
  parameter int MULTIPLIERS = 3
);

  localparam int MAX_RUNS = 16;
  localparam int ABORT_IN_READOUT = 16'hFFFF;
  localparam int WATCHDOG = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // Transform
  logic [3:0]   load_write = '0;
  logic [27:0]  load_address = '0;
  logic [255:0] load_data = '0;
  logic         start = 1'b0;
  logic [31:0]  threshold = '0;
  logic         abort = 1'b0;
  logic         busy;
  logic         out_valid;
  logic         out_ready;
  logic [255:0] out_data;
  logic [6:0]   out_bin;

  // Row output
  logic [4:0]   shift = '0;
  logic         parity = 1'b0;
  logic         in_valid;
  logic         in_ready;
  logic         row_valid;
  logic         row_ready = 1'b0;
  logic [127:0] row_data;
  logic         row_parity;
  logic         saturated;

  // Random gaps between the two units, and random stalls at the row port
  logic         link_open = 1'b0;

  assign out_ready = link_open && in_ready;
  assign in_valid = link_open && out_valid;

  ce_transform #(.MULTIPLIERS(MULTIPLIERS)) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .load_write   (load_write),
    .load_address (load_address),
    .load_data    (load_data),
    .start        (start),
    .threshold    (threshold),
    .abort        (abort),
    .busy         (busy),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_bin      (out_bin)
  );

  ce_row_output rows (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .shift      (shift),
    .parity     (parity),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (out_data),
    .row_valid  (row_valid),
    .row_ready  (row_ready),
    .row_data   (row_data),
    .row_parity (row_parity),
    .saturated  (saturated)
  );

  // Vectors
  logic [31:0]  count [1];
  logic [63:0]  run_table [MAX_RUNS];
  logic [63:0]  taps [MAX_RUNS * 512];
  logic [255:0] expected_bins [MAX_RUNS * 128];
  logic [128:0] expected_rows [MAX_RUNS * 128];

  int errors = 0;
  int cycle = 0;
  int run = 0;
  int ready_percent = 100;
  int bins_seen = 0;
  int rows_seen = 0;
  int saturations = 0;
  int start_cycle = 0;
  int last_bin_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR run %0d cycle %0d: %s", run, cycle, message);
    end
  endtask

  // Bins at the transform output
  logic         held_valid = 1'b0;
  logic [255:0] held_data;
  logic [6:0]   held_bin;
  logic         busy_must_fall = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if ((^{busy, out_valid, in_ready, row_valid, saturated}) === 1'bx) begin
        fail($sformatf("control output unknown: %b", {busy, out_valid, in_ready, row_valid, saturated}));
      end
      if (held_valid && (out_valid !== 1'b1 || out_data !== held_data || out_bin !== held_bin)) begin
        fail("out_valid, out_data or out_bin changed while stalled");
      end
      if (busy_must_fall && busy !== 1'b0) begin
        fail("busy still high after the last bin");
      end
      busy_must_fall <= 1'b0;
      if (out_valid && out_ready) begin
        if (out_bin !== 7'(bins_seen)) begin
          fail($sformatf("bin %0d presented as %0d", bins_seen, out_bin));
        end else if (out_data !== expected_bins[run * 128 + bins_seen]) begin
          fail($sformatf("bin %0d: %h, expected %h", bins_seen, out_data,
                         expected_bins[run * 128 + bins_seen]));
        end
        if (bins_seen == 127) begin
          last_bin_cycle <= cycle;
          busy_must_fall <= 1'b1;
        end
        bins_seen <= bins_seen + 1;
      end
      // An abort may drop out_valid at once.
      held_valid <= out_valid && !out_ready && !abort;
      held_data <= out_data;
      held_bin <= out_bin;
    end
  end

  // Rows at the row output
  logic         row_held = 1'b0;
  logic [127:0] row_held_data;

  always @(posedge clk) begin
    if (rst_n) begin
      if (row_held && (row_valid !== 1'b1 || row_data !== row_held_data)) begin
        fail("row_valid or row_data changed while stalled");
      end
      if (saturated) begin
        saturations <= saturations + 1;
        if (!row_valid || !expected_rows[run * 128 + rows_seen][128]) begin
          fail($sformatf("saturated pulse on row %0d", rows_seen));
        end
      end
      if (row_valid && row_ready) begin
        if (row_data !== expected_rows[run * 128 + rows_seen][127:0]) begin
          fail($sformatf("row %0d: %h, expected %h", rows_seen, row_data,
                         expected_rows[run * 128 + rows_seen][127:0]));
        end
        if (row_parity !== parity) begin
          fail($sformatf("row %0d parity", rows_seen));
        end
        rows_seen <= rows_seen + 1;
      end
      row_held <= row_valid && !row_ready;
      row_held_data <= row_data;
    end
  end

  always @(negedge clk) begin
    link_open <= ($urandom % 100) < ready_percent;
    row_ready <= ($urandom % 100) < ready_percent;
  end

  // Load one run's taps, with addresses 96 to 127 first, and the banks of an address split over two cycles
  task automatic load_run(input int index);
    int address;
    logic [3:0] first;
    for (int step = 0; step < 128; step++) begin
      address = (step + 96) % 128;
      first = 4'($urandom);
      for (int half = 0; half < 2; half++) begin
        @(negedge clk);
        load_write = half == 0 ? first : ~first;
        for (int s = 0; s < 4; s++) begin
          load_address[7 * s +: 7] = 7'(address);
          load_data[64 * s +: 64] = taps[index * 512 + s * 128 + address];
        end
      end
      @(negedge clk);
      load_write = '0;
      load_address = 28'($urandom);
      load_data = {8{$urandom}};
    end
  endtask

  initial begin
    string directory;
    int runs;
    int abort_after;
    int saturation_count;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $display("FAIL: no +vectors=DIR");
      $finish;
    end
    $readmemh({directory, "/count.hex"}, count);
    runs = int'(count[0]);
    if (runs < 1 || runs > MAX_RUNS) begin
      $display("FAIL: bad run count %0d", runs);
      $finish;
    end
    $readmemh({directory, "/runs.hex"}, run_table, 0, runs - 1);
    $readmemh({directory, "/taps.hex"}, taps, 0, runs * 512 - 1);
    $readmemh({directory, "/bins.hex"}, expected_bins, 0, runs * 128 - 1);
    $readmemh({directory, "/rows.hex"}, expected_rows, 0, runs * 128 - 1);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int index = 0; index < runs; index++) begin
      load_run(index);

      @(negedge clk);
      ready_percent = int'(run_table[index][7:0]);
      abort_after = int'(run_table[index][23:8]);
      threshold = run_table[index][63:32];
      shift = run_table[index][28:24];
      parity = !parity;
      run = index;
      bins_seen = 0;
      rows_seen = 0;
      saturations = 0;
      start = 1'b1;
      @(posedge clk);
      start_cycle = cycle;
      @(negedge clk);
      start = 1'b0;
      if (!busy) begin
        fail("busy low after start");
      end

      if (abort_after != 0) begin
        if (abort_after == ABORT_IN_READOUT) begin
          while (!out_valid && cycle - start_cycle < WATCHDOG) begin
            @(negedge clk);
          end
          repeat (3) @(negedge clk);
        end else begin
          repeat (abort_after - 1) @(negedge clk);
        end
        abort = 1'b1;
        @(negedge clk);
        abort = 1'b0;
        if (busy || out_valid) begin
          fail("busy or out_valid high after abort");
        end
        if (bins_seen != 0 || rows_seen != 0) begin
          fail("aborted run passed bins on");
        end
        $display("run %0d: aborted %0d cycles after start", index, cycle - start_cycle);
      end else begin
        while ((rows_seen < 128 || busy) && cycle - start_cycle < WATCHDOG) begin
          @(negedge clk);
        end
        if (rows_seen != 128 || bins_seen != 128 || busy) begin
          fail($sformatf("timeout with %0d bins and %0d rows", bins_seen, rows_seen));
        end
        saturation_count = 0;
        for (int f = 0; f < 128; f++) begin
          saturation_count += int'(expected_rows[index * 128 + f][128]);
        end
        if (saturations != saturation_count) begin
          fail($sformatf("%0d saturated pulses, expected %0d", saturations, saturation_count));
        end
        $display("run %0d: start to last bin %0d cycles, ready %0d%%, %0d saturated rows", index,
                 last_bin_cycle - start_cycle, ready_percent, saturations);
      end
      ready_percent = 100;
      repeat (5) @(negedge clk);
    end

    if (errors == 0) begin
      $display("PASS MULTIPLIERS=%0d", MULTIPLIERS);
    end else begin
      $display("FAIL MULTIPLIERS=%0d: %0d errors", MULTIPLIERS, errors);
    end
    $finish;
  end

endmodule
