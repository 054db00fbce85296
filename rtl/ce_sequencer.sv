// Field framing and packet control of the partition. A field is counted from the first cycle of valid
// after a low cycle, and the window positions go to the accumulator one cycle later. A packet runs the
// cover pass on the top's start, reports its level, waits for the threshold, then runs the transform
// until the top has taken all 128 rows.
module ce_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sample_valid,
  output logic       window_valid,
  output logic [2:0] window_subblock,
  output logic [1:0] window_repetition,
  output logic [4:0] window_group,
  output logic       nf_begin,
  output logic       nf_ready,
  output logic       nf_error,
  output logic       nf_idle,
  input  logic       nf_start,
  input  logic       nf_abort,
  input  logic       nf_threshold_valid,
  input  logic [4:0] cfg_row_shift,
  input  logic [6:0] cfg_noise_first,
  input  logic [6:0] cfg_noise_last,
  output logic [4:0] row_shift,
  output logic [6:0] noise_first,
  output logic [6:0] noise_last,
  output logic       parity,
  output logic       cover_start,
  output logic       abort,
  input  logic       level_valid,
  output logic       threshold_accept,
  output logic       transform_start,
  input  logic       row_valid,
  input  logic       row_ready
);

  // Repetition 3's last window (samples up to field cycle 3,060) is written as field cycle 3,065 is in
  // the input register, five cycles of correlator and accumulator later.
  localparam logic [9:0] READY_CYCLE = 10'd761;

  // Field framing
  logic       valid_previous;
  logic       tracking;
  logic       complete;
  logic [9:0] repetition_cycle;
  logic [1:0] repetition;
  logic [2:0] subblock;
  logic [4:0] group;
  logic       in_window;

  // Valid counts as high in reset, so a field whose first sample came in during reset is skipped.
  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_previous <= 1'b1;
    else
      valid_previous <= sample_valid;
  end

  logic field_begin;
  logic early_end;
  logic long_field;
  logic step;
  logic repetition_end;
  logic field_end;
  logic window_start;

  assign field_begin = sample_valid & ~valid_previous;
  assign early_end = tracking & ~sample_valid & ~complete;
  assign long_field = tracking & sample_valid & complete;
  assign step = (tracking | field_begin) & sample_valid & ~complete;
  assign repetition_end = repetition_cycle == 10'd767;
  assign field_end = repetition_end & (repetition == 2'd3);

  // Sub-block k's window starts with sample 383 + 256 k of the repetition. The window flag is a register,
  // so it is set from the cycle before.
  assign window_start = repetition_cycle == 10'((383 + 256 * 32'(subblock)) / 3 - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracking <= 1'b0;
      complete <= 1'b0;
    end else begin
      tracking <= step;
      complete <= step & field_end;
    end
  end

  // Positions need no reset: valid is low in the cycle before a field begins, and that clears them.
  always_ff @(posedge clk) begin
    if (!step) begin
      repetition_cycle <= 10'd0;
      repetition <= 2'd0;
      subblock <= 3'd0;
      group <= 5'd0;
      in_window <= 1'b0;
    end else begin
      repetition_cycle <= repetition_end ? 10'd0 : repetition_cycle + 10'd1;
      repetition <= repetition + 2'(repetition_end);
      if (in_window) begin
        group <= group + 5'd1;
        in_window <= group != 5'd31;
        subblock <= subblock + 3'(group == 5'd31);
      end else if (window_start) begin
        group <= 5'd0;
        in_window <= 1'b1;
      end
    end
  end

  // Field report and window positions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nf_begin <= 1'b0;
      nf_ready <= 1'b0;
      nf_error <= 1'b0;
      window_valid <= 1'b0;
    end else begin
      nf_begin <= field_begin;
      nf_ready <= step & (repetition == 2'd3) & (repetition_cycle == READY_CYCLE);
      nf_error <= early_end | long_field;
      window_valid <= step & in_window;
    end
  end

  always_ff @(posedge clk) begin
    window_subblock <= subblock;
    window_repetition <= repetition;
    window_group <= group;
  end

  // Packet control inputs, registered at the pins without reset, as the top holds them low in reset
  logic start_registered;
  logic abort_registered;
  logic threshold_registered;
  logic row_taken;

  always_ff @(posedge clk) begin
    start_registered <= nf_start;
    abort_registered <= nf_abort;
    threshold_registered <= nf_threshold_valid;
    row_taken <= row_valid & row_ready;
  end

  assign abort = abort_registered;

  // Packet state
  typedef enum logic [1:0] {
    IDLE,
    COVER,
    THRESHOLD,
    TRANSFORM
  } packet_state_t;

  packet_state_t state;
  packet_state_t state_next;
  logic [6:0]    row_count;

  always_comb begin
    state_next = state;
    case (state)
      IDLE:
        if (start_registered)
          state_next = COVER;
      COVER:
        if (level_valid)
          state_next = THRESHOLD;
      THRESHOLD:
        if (threshold_registered)
          state_next = TRANSFORM;
      default:
        if (row_taken && row_count == 7'd127)
          state_next = IDLE;
    endcase
    if (abort_registered)
      state_next = IDLE;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      nf_idle <= 1'b1;
      parity <= 1'b0;
      cover_start <= 1'b0;
      transform_start <= 1'b0;
      row_count <= 7'd0;
    end else begin
      state <= state_next;
      nf_idle <= state_next == IDLE;
      parity <= parity ^ (state_next == COVER && state == IDLE);
      cover_start <= state_next == COVER && state == IDLE;
      transform_start <= state == THRESHOLD && threshold_registered;
      row_count <= (state == IDLE) ? 7'd0 : row_count + 7'(row_taken);
    end
  end

  assign threshold_accept = state == THRESHOLD;

  // Packet configuration, copied from the ports in the cycle of the start
  always_ff @(posedge clk) begin
    if (nf_start && state == IDLE) begin
      row_shift <= cfg_row_shift;
      noise_first <= cfg_noise_first;
      noise_last <= cfg_noise_last;
    end
  end

endmodule
