// Reset synchronizer, synchronous assertion and release
module reset_sync (
  input  logic       clk,
  input  logic       test_mode,
  input  logic       rst_n_in,
  output logic       rst_n_out,
  output logic [1:0] rst_n_ahead
);

  logic first_stage;
  logic second_stage;

  // Both edges of the reset pass two plain flops, so no register sees an unclocked reset edge.
  always_ff @(posedge clk) begin
    first_stage <= rst_n_in;
    second_stage <= first_stage;
  end

  assign rst_n_out = test_mode ? rst_n_in : second_stage;

  // rst_n_ahead[1] is the first stage, a cycle ahead of rst_n_out, and rst_n_ahead[0] a copy of the second
  // stage. The copy serves these side loads alone, so that hold buffers for a load in another clock's
  // domain stay off rst_n_out's net.
  (* keep *) logic second_copy;

  always_ff @(posedge clk)
    second_copy <= first_stage;

  assign rst_n_ahead = test_mode ? {2{rst_n_in}} : {first_stage, second_copy};

endmodule
