// Symbol bus through the spine, one register at each edge
module ce_symbol_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [239:0] in_data,
  input  logic         in_valid,
  output logic [239:0] out_data,
  output logic         out_valid
);

  logic [239:0] south_stage_data;
  logic         south_stage_valid;
  logic [239:0] north_stage_data;
  logic         north_stage_valid;

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_stage_valid <= 1'b0;
      north_stage_valid <= 1'b0;
    end else begin
      south_stage_valid <= in_valid;
      north_stage_valid <= south_stage_valid;
    end
  end

  // Data, not reset
  always_ff @(posedge clk) begin
    south_stage_data <= in_data;
    north_stage_data <= south_stage_data;
  end

  assign out_data = north_stage_data;
  assign out_valid = north_stage_valid;

endmodule
