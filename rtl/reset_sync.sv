// Reset synchronizer, synchronous assertion and release
module reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  // Both edges of the reset pass two plain flops, so no register sees an unclocked reset edge.
  always_ff @(posedge clk) begin
    first_stage <= rst_n_in;
    second_stage <= first_stage;
  end

  assign rst_n_out = test_mode ? rst_n_in : second_stage;

endmodule
