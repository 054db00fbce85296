// Adds two carry-save products and keeps bits 45:14, which is the >>> 14 of the twiddle rotation
module ce_product_adder (
  input  logic [45:0] first_sum,
  input  logic [45:0] first_carry,
  input  logic [45:0] second_sum,
  input  logic [45:0] second_carry,
  output logic [31:0] result
);

  // {carry, sum} of a + b + c, carry shifted up with bit 0 free
  function automatic logic [91:0] compress(input logic [45:0] a, input logic [45:0] b, input logic [45:0] c);
    logic [45:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    compress = {majority[44:0], 1'b0, a ^ b ^ c};
  endfunction

  logic [45:0] partial_sum;
  logic [45:0] partial_carry;
  logic [45:0] final_sum;
  logic [45:0] final_carry;
  logic [45:0] total;

  assign {partial_carry, partial_sum} = compress(first_sum, first_carry, second_sum);
  assign {final_carry, final_sum} = compress(partial_sum, partial_carry, second_carry);
  assign total = final_sum + final_carry;
  assign result = total[45:14];

endmodule
