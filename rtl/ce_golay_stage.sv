// One correlator stage on three lanes of I and Q
module ce_golay_stage #(
  parameter int STAGE = 7
) (
  input  logic                   clk,
  input  logic [6*(7+STAGE)-1:0] a_delayed,
  input  logic [6*(7+STAGE)-1:0] b_previous,
  output logic [6*(8+STAGE)-1:0] a_out,
  output logic [6*(8+STAGE)-1:0] b_out
);

  localparam int IN = 7 + STAGE;
  localparam int OUT = 8 + STAGE;

  for (genvar e = 0; e < 6; e++) begin : g_component
    logic signed [IN-1:0] delayed;
    logic signed [IN-1:0] previous;

    assign delayed = a_delayed[IN*e +: IN];
    assign previous = b_previous[IN*e +: IN];

    always_ff @(posedge clk) begin
      a_out[OUT*e +: OUT] <= OUT'(delayed) + OUT'(previous);
      b_out[OUT*e +: OUT] <= OUT'(delayed) - OUT'(previous);
    end
  end

endmodule
