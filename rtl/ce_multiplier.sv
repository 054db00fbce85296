// Signed multiplier by a radix-4 Booth-coded 16-bit constant, left in carry-save form. The eight partial
// products are sign-extended with the usual inverted-sign trick, whose constant shares a row with the last
// digit's +1 and with OFFSET, and a four-level carry-save tree reduces the nine rows to two. The sum of the
// two outputs is multiplicand * constant + OFFSET, modulo 2**46.
module ce_multiplier #(
  parameter int          WIDTH  = 32,
  parameter logic [45:0] OFFSET = '0
) (
  input  logic [WIDTH-1:0] multiplicand,
  input  logic [23:0]      digits,        // digit j at [3j+2:3j] = {negative, double, single}
  output logic [45:0]      sum,
  output logic [45:0]      carry
);

  localparam int ROW_WIDTH = WIDTH + 1;

  // Row j stands for its value plus 2**(WIDTH + 2j), and the eight biases add up to 21845 * 2**WIDTH
  // (21845 = 1 + 4 + ... + 4**7), which the constant row takes back.
  localparam logic [45:0] CORRECTION = OFFSET - (46'd21845 << WIDTH);

  logic [45:0] rows [9];

  // Partial products
  for (genvar j = 0; j < 8; j++) begin : g_row
    logic                 negative;
    logic                 double;
    logic                 single;
    logic [ROW_WIDTH-1:0] multiple;
    logic [ROW_WIDTH-1:0] selected;
    logic [ROW_WIDTH-1:0] biased;
    logic [63:0]          placed;

    assign negative = digits[3 * j + 2];
    assign double = digits[3 * j + 1];
    assign single = digits[3 * j];
    assign multiple = ({ROW_WIDTH{single}} & {multiplicand[WIDTH-1], multiplicand})
                    | ({ROW_WIDTH{double}} & {multiplicand, 1'b0});
    assign selected = multiple ^ {ROW_WIDTH{negative}};
    assign biased = {~selected[ROW_WIDTH-1], selected[ROW_WIDTH-2:0]};

    // The +1 of the previous digit's negation sits in the two free bits below this row.
    if (j == 0) begin : g_first
      assign placed = 64'(biased);
    end else begin : g_other
      assign placed = (64'(biased) << (2 * j)) | (64'(digits[3 * j - 1]) << (2 * j - 2));
    end
    assign rows[j] = placed[45:0];
  end

  assign rows[8] = CORRECTION | (46'(digits[23]) << 14);

  // Carry-save tree, 9 rows to 2: {carry, sum} of a + b + c, carry shifted up with bit 0 free
  function automatic logic [91:0] compress(input logic [45:0] a, input logic [45:0] b, input logic [45:0] c);
    logic [45:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    compress = {majority[44:0], 1'b0, a ^ b ^ c};
  endfunction

  logic [45:0] first_sum [3];
  logic [45:0] first_carry [3];
  logic [45:0] second_sum [2];
  logic [45:0] second_carry [2];
  logic [45:0] third_sum;
  logic [45:0] third_carry;

  assign {first_carry[0], first_sum[0]} = compress(rows[0], rows[1], rows[2]);
  assign {first_carry[1], first_sum[1]} = compress(rows[3], rows[4], rows[5]);
  assign {first_carry[2], first_sum[2]} = compress(rows[6], rows[7], rows[8]);
  assign {second_carry[0], second_sum[0]} = compress(first_sum[0], first_carry[0], first_sum[1]);
  assign {second_carry[1], second_sum[1]} = compress(first_carry[1], first_sum[2], first_carry[2]);
  assign {third_carry, third_sum} = compress(second_sum[0], second_carry[0], second_sum[1]);
  assign {carry, sum} = compress(third_sum, third_carry, second_carry[1]);

endmodule
