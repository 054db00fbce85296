// Receive-chain partition of the channel estimator
module ce_chain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [47:0]  smp_data,
  input  logic         smp_valid,
  output logic [127:0] row_data,
  output logic         row_parity,
  output logic         row_valid,
  input  logic         row_ready,
  output logic         nf_begin,
  output logic         nf_ready,
  output logic         nf_error,
  output logic         nf_idle,
  output logic [29:0]  nf_level,
  output logic         nf_level_valid,
  input  logic         nf_start,
  input  logic         nf_abort,
  input  logic [31:0]  nf_threshold,
  input  logic         nf_threshold_valid,
  input  logic [4:0]   cfg_row_shift,
  input  logic [6:0]   cfg_noise_first,
  input  logic [6:0]   cfg_noise_last,
  output logic         sts_saturated
);

  // Scan chains are stitched in the layout.
  assign scan_out = 8'd0;

  // Reset entry: rst_n is registered at the pin, one copy for each unit's region, and each unit's
  // synchronous resets and clock-gate reset terms come from its own copy. This adds one cycle of reset
  // latency. The copies are kept apart so that synthesis does not merge them into one flop.
  logic rst_golay_n;
  logic rst_sequencer_n;
  logic rst_accumulator_n;
  logic rst_cover_n;
  logic rst_threshold_n;
  logic rst_transform_n;
  logic rst_row_n;

  (* keep *) always_ff @(posedge clk) rst_golay_n <= rst_n;
  (* keep *) always_ff @(posedge clk) rst_sequencer_n <= rst_n;
  (* keep *) always_ff @(posedge clk) rst_accumulator_n <= rst_n;
  (* keep *) always_ff @(posedge clk) rst_cover_n <= rst_n;
  (* keep *) always_ff @(posedge clk) rst_threshold_n <= rst_n;
  (* keep *) always_ff @(posedge clk) rst_transform_n <= rst_n;
  (* keep *) always_ff @(posedge clk) rst_row_n <= rst_n;

  // Correlator
  logic        sample_valid;
  logic [89:0] a7_delayed;
  logic [89:0] b7;

  ce_golay u_golay (
    .clk          (clk),
    .rst_n        (rst_golay_n),
    .scan_en      (scan_en),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid),
    .sample_valid (sample_valid),
    .a7_delayed   (a7_delayed),
    .b7           (b7)
  );

  // Sequencer
  logic       window_valid;
  logic [2:0] window_subblock;
  logic [1:0] window_repetition;
  logic [4:0] window_group;
  logic [4:0] row_shift;
  logic [6:0] noise_first;
  logic [6:0] noise_last;
  logic       parity;
  logic       cover_start;
  logic       abort;
  logic       level_valid;
  logic       threshold_accept;
  logic       transform_start;

  ce_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (rst_sequencer_n),
    .sample_valid       (sample_valid),
    .window_valid       (window_valid),
    .window_subblock    (window_subblock),
    .window_repetition  (window_repetition),
    .window_group       (window_group),
    .nf_begin           (nf_begin),
    .nf_ready           (nf_ready),
    .nf_error           (nf_error),
    .nf_idle            (nf_idle),
    .nf_start           (nf_start),
    .nf_abort           (nf_abort),
    .nf_threshold_valid (nf_threshold_valid),
    .cfg_row_shift      (cfg_row_shift),
    .cfg_noise_first    (cfg_noise_first),
    .cfg_noise_last     (cfg_noise_last),
    .row_shift          (row_shift),
    .noise_first        (noise_first),
    .noise_last         (noise_last),
    .parity             (parity),
    .cover_start        (cover_start),
    .abort              (abort),
    .level_valid        (level_valid),
    .threshold_accept   (threshold_accept),
    .transform_start    (transform_start),
    .row_valid          (row_valid),
    .row_ready          (row_ready)
  );

  // Accumulator
  logic         cover_read;
  logic [6:0]   cover_address;
  logic [113:0] cover_taps;

  ce_accumulator u_accumulator (
    .clk               (clk),
    .rst_n             (rst_accumulator_n),
    .scan_en           (scan_en),
    .a7_delayed        (a7_delayed),
    .b7                (b7),
    .window_valid      (window_valid),
    .window_subblock   (window_subblock),
    .window_repetition (window_repetition),
    .window_group      (window_group),
    .cover_read        (cover_read),
    .cover_address     (cover_address),
    .cover_taps        (cover_taps)
  );

  // Cover code
  logic [3:0]   load_write;
  logic [27:0]  load_address;
  logic [255:0] load_data;
  logic         load_last;

  ce_cover u_cover (
    .clk          (clk),
    .rst_n        (rst_cover_n),
    .scan_en      (scan_en),
    .start        (cover_start),
    .abort        (abort),
    .read_request (cover_read),
    .read_address (cover_address),
    .taps         (cover_taps),
    .load_write   (load_write),
    .load_address (load_address),
    .load_data    (load_data),
    .load_last    (load_last)
  );

  // Tap threshold
  logic [31:0] threshold;

  ce_threshold u_threshold (
    .clk                (clk),
    .rst_n              (rst_threshold_n),
    .scan_en            (scan_en),
    .start              (cover_start),
    .abort              (abort),
    .noise_first        (noise_first),
    .noise_last         (noise_last),
    .load_write         (load_write),
    .load_address       (load_address),
    .load_data          (load_data),
    .load_last          (load_last),
    .level              (nf_level),
    .level_valid        (level_valid),
    .threshold_accept   (threshold_accept),
    .nf_threshold       (nf_threshold),
    .nf_threshold_valid (nf_threshold_valid),
    .threshold          (threshold)
  );

  assign nf_level_valid = level_valid;

  // Transform
  logic         bin_valid;
  logic         bin_ready;
  logic [255:0] bin_data;

  ce_transform u_transform (
    .clk          (clk),
    .rst_n        (rst_transform_n),
    .scan_en      (scan_en),
    .load_write   (load_write),
    .load_address (load_address),
    .load_data    (load_data),
    .start        (transform_start),
    .threshold    (threshold),
    .abort        (abort),
    .busy         (),
    .out_valid    (bin_valid),
    .out_ready    (bin_ready),
    .out_data     (bin_data),
    .out_bin      ()
  );

  // Row output
  ce_row_output u_row_output (
    .clk        (clk),
    .rst_n      (rst_row_n),
    .scan_en    (scan_en),
    .shift      (row_shift),
    .parity     (parity),
    .in_valid   (bin_valid),
    .in_ready   (bin_ready),
    .in_data    (bin_data),
    .row_valid  (row_valid),
    .row_ready  (row_ready),
    .row_data   (row_data),
    .row_parity (row_parity),
    .saturated  (sts_saturated)
  );

endmodule
