// Unit testbench of one ce_chain, playing the top's part on the nf_ ports
module ce_chain_tb;

  localparam int MAX_LINES = 65536;
  localparam int MAX_FIELDS = 32;
  localparam int MAX_ROWS = 32 * 128;
  localparam int START_DELAY = 2;
  localparam int THRESHOLD_DELAY = 3;
  localparam int IDLE_LATENCY = 3;

  localparam int GOOD = 0;
  localparam int EARLY = 1;
  localparam int LONG = 2;

  // Vectors
  logic [51:0]  stimulus [MAX_LINES];
  logic [83:0]  fields [MAX_FIELDS];
  logic [127:0] rows [MAX_ROWS];
  logic [31:0]  summary [3];
  string        directory;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [7:0]   scan_out;
  logic [47:0]  smp_data = '0;
  logic         smp_valid = 1'b0;
  logic [127:0] row_data;
  logic         row_parity;
  logic         row_valid;
  logic         row_ready = 1'b0;
  logic         nf_begin;
  logic         nf_ready;
  logic         nf_error;
  logic         nf_idle;
  logic [29:0]  nf_level;
  logic         nf_level_valid;
  logic         nf_start = 1'b0;
  logic         nf_abort = 1'b0;
  logic [31:0]  nf_threshold = '0;
  logic         nf_threshold_valid = 1'b0;
  logic [4:0]   cfg_row_shift = '0;
  logic [6:0]   cfg_noise_first = '0;
  logic [6:0]   cfg_noise_last = '0;
  logic         sts_saturated;

  ce_chain dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .scan_in            (8'd0),
    .scan_out           (scan_out),
    .smp_data           (smp_data),
    .smp_valid          (smp_valid),
    .row_data           (row_data),
    .row_parity         (row_parity),
    .row_valid          (row_valid),
    .row_ready          (row_ready),
    .nf_begin           (nf_begin),
    .nf_ready           (nf_ready),
    .nf_error           (nf_error),
    .nf_idle            (nf_idle),
    .nf_level           (nf_level),
    .nf_level_valid     (nf_level_valid),
    .nf_start           (nf_start),
    .nf_abort           (nf_abort),
    .nf_threshold       (nf_threshold),
    .nf_threshold_valid (nf_threshold_valid),
    .cfg_row_shift      (cfg_row_shift),
    .cfg_noise_first    (cfg_noise_first),
    .cfg_noise_last     (cfg_noise_last),
    .sts_saturated      (sts_saturated)
  );

  always #1 clk = ~clk;

  // Results
  int cycle = 0;
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // Field and packet state of the top
  int field = -1;
  int field_first_valid [MAX_FIELDS];
  bit field_ready [MAX_FIELDS];
  bit field_error [MAX_FIELDS];
  int row_base [MAX_FIELDS];
  int waiting = -1;
  int start_at = 0;
  int running = -1;
  int running_since = 0;
  int stopped_at = 0;
  int row_index = 0;
  int saturated_rows = 0;
  int starts = 0;
  int threshold_at = -1;
  logic [31:0] threshold_value;
  logic previous_valid = 1'b0;
  int   packets_done = 0;
  int   aborts = 0;
  int   finished = 0;
  int   saturation_check_at = -1;
  int   field_end_line = 0;
  int   first_line = 0;
  int   figure_ready_latency = -1;
  int   figure_ready_lead = -1;
  int   figure_row_latency = -1;

  function automatic int kind_of(int index);
    return int'(fields[index][83:80]);
  endfunction

  function automatic int expected_aborts();
    int count = 0;
    for (int f = 0; f < int'(summary[1]); f++)
      count += int'(kind_of(f) == LONG);
    return count;
  endfunction

  function automatic logic [31:0] threshold_from(logic [31:0] level, logic [15:0] factor);
    logic [63:0] scaled;
    scaled = (64'(level) * 64'(factor)) >> 8;
    return scaled > 64'hFFFF_FFFF ? 32'hFFFF_FFFF : scaled[31:0];
  endfunction

  // stimulus.hex: {rst_n, row_ready, smp_valid, smp_data} a cycle. fields.hex: {kind[3:0], shift[7:0],
  // first[7:0], last[7:0], factor[15:0], level[31:0], saturated rows[7:0]} a field. rows.hex: the rows of
  // the good fields in order. summary.hex: lines, fields, good fields.
  initial begin
    if (!$value$plusargs("vectors=%s", directory))
      $fatal(1, "no +vectors= directory");
    $readmemh({directory, "/stimulus.hex"}, stimulus);
    $readmemh({directory, "/fields.hex"}, fields);
    $readmemh({directory, "/rows.hex"}, rows);
    $readmemh({directory, "/summary.hex"}, summary);
    if (summary[0] == 0 || summary[0] > MAX_LINES || summary[1] > MAX_FIELDS)
      $fatal(1, "bad vectors in %s", directory);
    row_base[0] = 0;
    for (int f = 1; f < MAX_FIELDS; f++)
      row_base[f] = row_base[f-1] + ((f - 1 < int'(summary[1]) && kind_of(f - 1) == GOOD) ? 128 : 0);
  end

  // Outputs are checked and inputs driven on the falling edge, so line n is taken by rising edge n + 1.
  always @(negedge clk) begin
    logic [51:0] line;
    logic        line_rst_n;
    logic        line_ready;

    line = cycle < int'(summary[0]) ? stimulus[cycle] : {1'b1, 1'b1, 1'b0, 48'd0};
    line_rst_n = line[50];
    line_ready = line[49];

    nf_start <= 1'b0;
    nf_abort <= 1'b0;
    nf_threshold_valid <= 1'b0;
    nf_threshold <= $urandom();
    cfg_row_shift <= 5'($urandom());
    cfg_noise_first <= 7'($urandom());
    cfg_noise_last <= 7'($urandom());

    // Field reports
    if (rst_n && nf_begin) begin
      field++;
      check(field < int'(summary[1]), "more fields began than were sent");
      check(cycle - field_first_valid[field] == 2, $sformatf("nf_begin of field %0d came %0d cycles after its first sample", field, cycle - field_first_valid[field]));
    end

    if (rst_n && nf_ready) begin
      check(kind_of(field) == GOOD || kind_of(field) == LONG, $sformatf("nf_ready for field %0d", field));
      check(!field_ready[field], $sformatf("second nf_ready for field %0d", field));
      check(cycle <= field_first_valid[field] + 3071, $sformatf("nf_ready of field %0d after its last sample", field));
      field_ready[field] = 1'b1;
      if (figure_ready_latency < 0) begin
        figure_ready_latency = cycle - field_first_valid[field];
        figure_ready_lead = field_first_valid[field] + 3071 - cycle;
      end
      waiting = field;
      start_at = cycle + START_DELAY;
    end

    if (rst_n && nf_error) begin
      check(kind_of(field) == EARLY || kind_of(field) == LONG, $sformatf("nf_error for field %0d", field));
      check(!field_error[field], $sformatf("second nf_error for field %0d", field));
      check(cycle == field_end_line + 2, $sformatf("nf_error of field %0d came %0d cycles after its end", field, cycle - field_end_line));
      field_error[field] = 1'b1;
      if (waiting == field)
        waiting = -1;
      if (running == field) begin
        nf_abort <= 1'b1;
        running = -1;
        stopped_at = cycle;
        aborts++;
      end
    end

    // Noise level and threshold
    if (rst_n && nf_level_valid) begin
      check(running >= 0 && threshold_at < 0, "nf_level_valid without a packet waiting for it");
      if (running >= 0) begin
        check(nf_level == fields[running][39:8], $sformatf("field %0d level %08x, expected %08x", running, nf_level, fields[running][39:8]));
        threshold_value = threshold_from(nf_level, fields[running][55:40]);
        threshold_at = cycle + THRESHOLD_DELAY;
      end
    end

    if (running >= 0 && cycle == threshold_at) begin
      nf_threshold_valid <= 1'b1;
      nf_threshold <= threshold_value;
      threshold_at = -1;
    end

    // Start, with the packet's configuration on the ports in that cycle only
    if (rst_n && waiting >= 0 && running < 0 && cycle >= start_at && nf_idle) begin
      running = waiting;
      waiting = -1;
      running_since = cycle;
      row_index = 0;
      saturated_rows = 0;
      starts++;
      nf_start <= 1'b1;
      cfg_row_shift <= fields[running][76:72];
      cfg_noise_first <= fields[running][70:64];
      cfg_noise_last <= fields[running][62:56];
    end

    // Rows
    if (rst_n && sts_saturated)
      saturated_rows++;

    if (rst_n && row_valid && line_ready) begin
      check(running >= 0, "row without a running packet");
      if (running >= 0) begin
        check(row_data == rows[row_base[running] + row_index], $sformatf("field %0d row %0d: %032x, expected %032x", running, row_index, row_data, rows[row_base[running] + row_index]));
        check(row_parity == starts[0], $sformatf("field %0d row %0d parity %0d", running, row_index, row_parity));
        row_index++;
        if (row_index == 128) begin
          if (figure_row_latency < 0)
            figure_row_latency = cycle - (field_first_valid[running] + 3071);
          finished = running;
          saturation_check_at = cycle + 4;
          running = -1;
          stopped_at = cycle;
          packets_done++;
        end
      end
    end

    if (cycle == saturation_check_at)
      check(saturated_rows == int'(fields[finished][7:0]), $sformatf("field %0d saturated rows %0d, expected %0d", finished, saturated_rows, fields[finished][7:0]));

    // Idle
    if (rst_n && running >= 0 && cycle >= running_since + IDLE_LATENCY)
      check(!nf_idle, $sformatf("nf_idle high while field %0d runs", running));
    if (rst_n && running < 0 && cycle >= stopped_at + IDLE_LATENCY)
      check(nf_idle, "nf_idle low with no packet running");

    // Stimulus
    rst_n <= line_rst_n;
    row_ready <= line_ready;
    smp_valid <= line[48];
    smp_data <= line[47:0];
    if (!line_rst_n) begin
      waiting = -1;
      running = -1;
      starts = 0;
      threshold_at = -1;
      stopped_at = cycle + 2;
    end
    if (line[48] && !previous_valid) begin
      field_first_valid[field + 1] = cycle;
      first_line = cycle;
    end
    if (line[48] && cycle == first_line + 3072)
      field_end_line = cycle;
    if (!line[48] && previous_valid)
      field_end_line = cycle;
    previous_valid = line[48];
    cycle++;
  end

  // End of run
  always @(negedge clk) begin
    if (cycle == int'(summary[0]) + 40) begin
      check(packets_done == int'(summary[2]), $sformatf("%0d packets finished, expected %0d", packets_done, summary[2]));
      check(running < 0 && waiting < 0, "a packet is still pending");
      check(aborts == expected_aborts(), $sformatf("%0d packets aborted, expected %0d", aborts, expected_aborts()));
      $display("FIGURE ready_after_first_sample %0d", figure_ready_latency);
      $display("FIGURE ready_before_last_sample %0d", figure_ready_lead);
      $display("FIGURE last_row_after_last_sample %0d", figure_row_latency);
      $display("ce_chain_tb: %0d passed, %0d failed", passed, failed);
      $finish;
    end
  end

endmodule
