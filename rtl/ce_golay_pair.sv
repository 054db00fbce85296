// Two correlator stages in one cycle, k and k + 1, on three lanes of I and Q
module ce_golay_pair #(
  parameter int STAGE = 1
) (
  input  logic                      clk,
  input  logic [6*(7+STAGE)-1:0]    a_delayed,
  input  logic [6*(7+STAGE)-1:0]    b_previous,
  output logic [6*(9+STAGE)-1:0]    a_out,
  output logic [6*(9+STAGE)-1:0]    b_out
);

  localparam int IN = 7 + STAGE;
  localparam int MIDDLE = 8 + STAGE;
  localparam int OUT = 9 + STAGE;

  logic [6*MIDDLE-1:0] a_middle;
  logic [6*MIDDLE-1:0] a_middle_delayed;

  // Stage k
  for (genvar e = 0; e < 6; e++) begin : g_middle
    logic signed [IN-1:0] delayed;
    logic signed [IN-1:0] previous;

    assign delayed = a_delayed[IN*e +: IN];
    assign previous = b_previous[IN*e +: IN];
    assign a_middle[MIDDLE*e +: MIDDLE] = MIDDLE'(delayed) + MIDDLE'(previous);
  end

  ce_delay_line #(
    .WIDTH (2 * MIDDLE),
    .DELAY (128 >> STAGE)
  ) u_delay (
    .clk     (clk),
    .current (a_middle),
    .delayed (a_middle_delayed)
  );

  // Stage k + 1 from the same operands, so no adder waits for another
  for (genvar e = 0; e < 6; e++) begin : g_out
    logic signed [IN-1:0]     delayed;
    logic signed [IN-1:0]     previous;
    logic signed [MIDDLE-1:0] middle;

    assign delayed = a_delayed[IN*e +: IN];
    assign previous = b_previous[IN*e +: IN];
    assign middle = a_middle_delayed[MIDDLE*e +: MIDDLE];

    always_ff @(posedge clk) begin
      a_out[OUT*e +: OUT] <= OUT'(middle) + OUT'(delayed) - OUT'(previous);
      b_out[OUT*e +: OUT] <= OUT'(middle) - OUT'(delayed) + OUT'(previous);
    end
  end

endmodule
