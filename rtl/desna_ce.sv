// Desna-CE top: four ce_chain partitions around the spine, with the registers,
// packet control, matrix merge and symbol bus
module desna_ce (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aclk,
  input  logic         aresetn,

  input  logic [47:0]  chain0_data,
  input  logic         chain0_valid,
  input  logic [47:0]  chain1_data,
  input  logic         chain1_valid,
  input  logic [47:0]  chain2_data,
  input  logic         chain2_valid,
  input  logic [47:0]  chain3_data,
  input  logic         chain3_valid,

  output logic [511:0] mat_data,
  output logic [6:0]   mat_bin,
  output logic         mat_valid,
  input  logic         mat_ready,

  input  logic [239:0] sym_in_data,
  input  logic         sym_in_valid,
  output logic [239:0] sym_out_data,
  output logic         sym_out_valid,

  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [7:0]   s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         core_rst_n;
  logic [1:0]   core_rst_ahead;
  logic         axi_rst_n;

  logic [511:0] row_data;
  logic [3:0]   row_parity;
  logic [3:0]   row_valid;
  logic [3:0]   row_ready;
  logic [3:0]   nf_begin;
  logic [3:0]   nf_ready;
  logic [3:0]   nf_error;
  logic [3:0]   nf_idle;
  logic [119:0] nf_level;
  logic [3:0]   nf_level_valid;
  logic         nf_start;
  logic         nf_abort;
  logic [31:0]  nf_threshold;
  logic         nf_threshold_valid;
  logic [3:0]   sts_saturated;

  logic [4:0]   row_shift;
  logic [6:0]   noise_first;
  logic [6:0]   noise_last;
  logic [15:0]  noise_factor;
  logic [4:0]   cfg_row_shift;
  logic [6:0]   cfg_noise_first;
  logic [6:0]   cfg_noise_last;

  logic         packet_running;
  logic         packet_waiting;
  logic         packet_done;
  logic [1:0]   drop_count;
  logic [2:0]   drop_cause;
  logic         parity_error;

  logic [7:0]   scan_chain0_to_chain1;
  logic [7:0]   scan_chain1_to_chain3;
  logic [7:0]   scan_chain3_to_chain2;
  logic [7:0]   scan_partitions_out;

  // Resets
  reset_sync u_core_reset_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_axi_reset_sync (
    .clk       (aclk),
    .test_mode (test_mode),
    .rst_n_in  (aresetn),
    .rst_n_out (axi_rst_n)
  );

  // core_rst_n passes the spread register before the reset entry, so the AXI readies see a core reset two
  // clk cycles before the register logic enters or leaves it, from the synchronizer's output and not from
  // its first stage. The spread register drives the partitions' rst_n pins and the top's copies. A second
  // copy of it serves the readies alone, so that hold buffers for their aclk flops stay off the
  // partitions' reset net.
  logic core_rst_spread_n;
  logic core_rst_ready_n;

  (* keep *) always_ff @(posedge clk) core_rst_spread_n <= core_rst_n;
  (* keep *) always_ff @(posedge clk) core_rst_ready_n <= core_rst_n;

  assign core_rst_ahead = {core_rst_n, core_rst_ready_n};

  // Each partition registers core_rst_spread_n at its pin (the reset entry), so the top's own clk logic
  // takes registered copies too, one for each unit's region: every clk flop enters and leaves reset in the
  // same cycle, two cycles after the synchronizer. The copies are kept apart so that synthesis does not
  // merge them into one flop.
  logic rst_regs_n;
  logic rst_combiner_n;
  logic rst_merge_n;
  logic rst_symbol_n;

  (* keep *) always_ff @(posedge clk) rst_regs_n <= core_rst_spread_n;
  (* keep *) always_ff @(posedge clk) rst_combiner_n <= core_rst_spread_n;
  (* keep *) always_ff @(posedge clk) rst_merge_n <= core_rst_spread_n;
  (* keep *) always_ff @(posedge clk) rst_symbol_n <= core_rst_spread_n;

  // Partitions
  ce_chain u_chain0 (
    .clk                (clk),
    .rst_n              (core_rst_spread_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_chain0_to_chain1),
    .smp_data           (chain0_data),
    .smp_valid          (chain0_valid),
    .row_data           (row_data[127:0]),
    .row_parity         (row_parity[0]),
    .row_valid          (row_valid[0]),
    .row_ready          (row_ready[0]),
    .nf_begin           (nf_begin[0]),
    .nf_ready           (nf_ready[0]),
    .nf_error           (nf_error[0]),
    .nf_idle            (nf_idle[0]),
    .nf_level           (nf_level[29:0]),
    .nf_level_valid     (nf_level_valid[0]),
    .nf_start           (nf_start),
    .nf_abort           (nf_abort),
    .nf_threshold       (nf_threshold),
    .nf_threshold_valid (nf_threshold_valid),
    .cfg_row_shift      (cfg_row_shift),
    .cfg_noise_first    (cfg_noise_first),
    .cfg_noise_last     (cfg_noise_last),
    .sts_saturated      (sts_saturated[0])
  );

  ce_chain u_chain1 (
    .clk                (clk),
    .rst_n              (core_rst_spread_n),
    .scan_en            (scan_en),
    .scan_in            (scan_chain0_to_chain1),
    .scan_out           (scan_chain1_to_chain3),
    .smp_data           (chain1_data),
    .smp_valid          (chain1_valid),
    .row_data           (row_data[255:128]),
    .row_parity         (row_parity[1]),
    .row_valid          (row_valid[1]),
    .row_ready          (row_ready[1]),
    .nf_begin           (nf_begin[1]),
    .nf_ready           (nf_ready[1]),
    .nf_error           (nf_error[1]),
    .nf_idle            (nf_idle[1]),
    .nf_level           (nf_level[59:30]),
    .nf_level_valid     (nf_level_valid[1]),
    .nf_start           (nf_start),
    .nf_abort           (nf_abort),
    .nf_threshold       (nf_threshold),
    .nf_threshold_valid (nf_threshold_valid),
    .cfg_row_shift      (cfg_row_shift),
    .cfg_noise_first    (cfg_noise_first),
    .cfg_noise_last     (cfg_noise_last),
    .sts_saturated      (sts_saturated[1])
  );

  ce_chain u_chain2 (
    .clk                (clk),
    .rst_n              (core_rst_spread_n),
    .scan_en            (scan_en),
    .scan_in            (scan_chain3_to_chain2),
    .scan_out           (scan_partitions_out),
    .smp_data           (chain2_data),
    .smp_valid          (chain2_valid),
    .row_data           (row_data[383:256]),
    .row_parity         (row_parity[2]),
    .row_valid          (row_valid[2]),
    .row_ready          (row_ready[2]),
    .nf_begin           (nf_begin[2]),
    .nf_ready           (nf_ready[2]),
    .nf_error           (nf_error[2]),
    .nf_idle            (nf_idle[2]),
    .nf_level           (nf_level[89:60]),
    .nf_level_valid     (nf_level_valid[2]),
    .nf_start           (nf_start),
    .nf_abort           (nf_abort),
    .nf_threshold       (nf_threshold),
    .nf_threshold_valid (nf_threshold_valid),
    .cfg_row_shift      (cfg_row_shift),
    .cfg_noise_first    (cfg_noise_first),
    .cfg_noise_last     (cfg_noise_last),
    .sts_saturated      (sts_saturated[2])
  );

  ce_chain u_chain3 (
    .clk                (clk),
    .rst_n              (core_rst_spread_n),
    .scan_en            (scan_en),
    .scan_in            (scan_chain1_to_chain3),
    .scan_out           (scan_chain3_to_chain2),
    .smp_data           (chain3_data),
    .smp_valid          (chain3_valid),
    .row_data           (row_data[511:384]),
    .row_parity         (row_parity[3]),
    .row_valid          (row_valid[3]),
    .row_ready          (row_ready[3]),
    .nf_begin           (nf_begin[3]),
    .nf_ready           (nf_ready[3]),
    .nf_error           (nf_error[3]),
    .nf_idle            (nf_idle[3]),
    .nf_level           (nf_level[119:90]),
    .nf_level_valid     (nf_level_valid[3]),
    .nf_start           (nf_start),
    .nf_abort           (nf_abort),
    .nf_threshold       (nf_threshold),
    .nf_threshold_valid (nf_threshold_valid),
    .cfg_row_shift      (cfg_row_shift),
    .cfg_noise_first    (cfg_noise_first),
    .cfg_noise_last     (cfg_noise_last),
    .sts_saturated      (sts_saturated[3])
  );

  // The partitions' scan chains are linked here in the order of their positions
  // (north-west, south-west, south-east, north-east). The layout stitches the
  // top's own segment after u_chain2 and drives scan_out.
  assign scan_out = 8'd0;

  // Registers
  ce_axi_regs u_regs (
    .clk             (clk),
    .aclk            (aclk),
    .core_rst_n      (rst_regs_n),
    .core_rst_ahead  (core_rst_ahead),
    .axi_rst_n       (axi_rst_n),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .row_shift       (row_shift),
    .noise_first     (noise_first),
    .noise_last      (noise_last),
    .noise_factor    (noise_factor),
    .packet_running  (packet_running),
    .packet_waiting  (packet_waiting),
    .threshold       (nf_threshold),
    .packet_done     (packet_done),
    .drop_count      (drop_count),
    .drop_cause      (drop_cause),
    .chain_saturated (sts_saturated),
    .parity_error    (parity_error)
  );

  // Configuration stage toward the partitions
  always_ff @(posedge clk) begin
    cfg_row_shift <= row_shift;
    cfg_noise_first <= noise_first;
    cfg_noise_last <= noise_last;
  end

  // Packet control
  ce_noise_combiner u_combiner (
    .clk                (clk),
    .rst_n              (rst_combiner_n),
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
    .noise_factor       (noise_factor),
    .packet_running     (packet_running),
    .packet_waiting     (packet_waiting),
    .drop_count         (drop_count),
    .drop_cause         (drop_cause)
  );

  // Matrices
  ce_merge u_merge (
    .clk          (clk),
    .rst_n        (rst_merge_n),
    .scan_en      (scan_en),
    .row_data     (row_data),
    .row_parity   (row_parity),
    .row_valid    (row_valid),
    .row_ready    (row_ready),
    .mat_data     (mat_data),
    .mat_bin      (mat_bin),
    .mat_valid    (mat_valid),
    .mat_ready    (mat_ready),
    .packet_done  (packet_done),
    .parity_error (parity_error)
  );

  // Symbol bus
  ce_symbol_pipe u_symbol_pipe (
    .clk       (clk),
    .rst_n     (rst_symbol_n),
    .in_data   (sym_in_data),
    .in_valid  (sym_in_valid),
    .out_data  (sym_out_data),
    .out_valid (sym_out_valid)
  );

endmodule
