// Integrated clock gate with scan test enable
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic rst_n,
  output logic gated_clk
);

  // The gate stays open during reset so that the flops behind it see their synchronous reset.
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable | ~rst_n),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
