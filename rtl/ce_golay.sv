// Efficient Golay correlator on three lanes, delays 128 down to 1. Every register advances only on
// cycles of valid, through gated clocks. The 128-sample delay is 42 cycles in the register file plus
// two lanes of one more cycle in flops. Stages 1 to 6 are computed in pairs, because both outputs of a
// pair are three-operand sums of registered values. Stage 8 is left to the accumulator, which needs only
// one of its outputs per bank and adds it into the tap in the same cycle.
module ce_golay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [47:0] smp_data,
  input  logic        smp_valid,
  output logic        sample_valid,
  output logic [89:0] a7_delayed,
  output logic [89:0] b7
);

  // Input registers
  logic [47:0] sample;

  always_ff @(posedge clk) begin
    sample <= smp_data;
    sample_valid <= smp_valid;
  end

  // One clock gate per section keeps each gated tree local to its flops.
  logic clk_first;
  logic clk_second;
  logic clk_third;
  logic clk_last;

  clock_gate u_gate_first (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gated_clk   (clk_first)
  );

  clock_gate u_gate_second (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gated_clk   (clk_second)
  );

  clock_gate u_gate_third (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gated_clk   (clk_third)
  );

  clock_gate u_gate_last (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gated_clk   (clk_last)
  );

  // Stage 1 delay in the register file
  // The read pointer trails the write pointer by 40 words. A word written on step n is read on step
  // n + 40 and registered on step n + 41, so it meets the input word of step n + 42.
  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic [63:0] delay_word;
  logic [47:0] delayed_sample;

  always_ff @(posedge clk_first) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd24;
    end else begin
      write_pointer <= write_pointer + 6'd1;
      read_pointer <= read_pointer + 6'd1;
    end
  end

  ram_1r1w_64x64 u_delay (
    .clk           (clk),
    .read_enable   (sample_valid),
    .read_address  (read_pointer),
    .read_data     (delay_word),
    .write_enable  (sample_valid),
    .write_address (write_pointer),
    .write_data    ({16'd0, sample})
  );

  always_ff @(posedge clk_first)
    delayed_sample <= delay_word[47:0];

  // Two lanes of one more cycle
  logic [47:0] stage1_delayed;

  ce_delay_line #(
    .WIDTH (16),
    .DELAY (2)
  ) u_delay_stage1 (
    .clk     (clk_first),
    .current (delayed_sample),
    .delayed (stage1_delayed)
  );

  // Stages 1 and 2
  logic [59:0] a2;
  logic [59:0] b2;

  ce_golay_pair #(
    .STAGE (1)
  ) u_stages_1_2 (
    .clk        (clk_first),
    .a_delayed  (stage1_delayed),
    .b_previous (sample),
    .a_out      (a2),
    .b_out      (b2)
  );

  // Stages 3 and 4
  logic [59:0] a2_delayed;
  logic [71:0] a4;
  logic [71:0] b4;

  ce_delay_line #(
    .WIDTH (20),
    .DELAY (32)
  ) u_delay_stage3 (
    .clk     (clk_second),
    .current (a2),
    .delayed (a2_delayed)
  );

  ce_golay_pair #(
    .STAGE (3)
  ) u_stages_3_4 (
    .clk        (clk_second),
    .a_delayed  (a2_delayed),
    .b_previous (b2),
    .a_out      (a4),
    .b_out      (b4)
  );

  // Stages 5 and 6
  logic [71:0] a4_delayed;
  logic [83:0] a6;
  logic [83:0] b6;

  ce_delay_line #(
    .WIDTH (24),
    .DELAY (8)
  ) u_delay_stage5 (
    .clk     (clk_third),
    .current (a4),
    .delayed (a4_delayed)
  );

  ce_golay_pair #(
    .STAGE (5)
  ) u_stages_5_6 (
    .clk        (clk_third),
    .a_delayed  (a4_delayed),
    .b_previous (b4),
    .a_out      (a6),
    .b_out      (b6)
  );

  // Stage 7, and its output a delayed by one sample for stage 8
  logic [83:0] a6_delayed;
  logic [89:0] a7;

  ce_delay_line #(
    .WIDTH (28),
    .DELAY (2)
  ) u_delay_stage7 (
    .clk     (clk_last),
    .current (a6),
    .delayed (a6_delayed)
  );

  ce_golay_stage #(
    .STAGE (7)
  ) u_stage_7 (
    .clk        (clk_last),
    .a_delayed  (a6_delayed),
    .b_previous (b6),
    .a_out      (a7),
    .b_out      (b7)
  );

  ce_delay_line #(
    .WIDTH (30),
    .DELAY (1)
  ) u_delay_stage8 (
    .clk     (clk_last),
    .current (a7),
    .delayed (a7_delayed)
  );

endmodule
