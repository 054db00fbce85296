// Stage-0 tap compare: below is magnitude(I, Q) < threshold, with magnitude as in ce_pkg
module ce_tap_compare (
  input  logic [63:0] word,
  input  logic [31:0] threshold,
  output logic        below
);

  // max + min/2 is the larger of |I| + |Q|/2 and |Q| + |I|/2, so a tap is below the threshold when both
  // sums are. We form each difference with the threshold as carry-save rows of the one's complement
  // magnitudes and small corrections, which leaves a single carry chain. Neither sum reaches 2**32, so the
  // saturation of magnitude() never acts here.
  logic        negative_i;
  logic        negative_q;
  logic [31:0] folded_i;
  logic [31:0] folded_q;
  logic        round_i;
  logic        round_q;
  logic [33:0] inverted_threshold;

  assign negative_i = word[31];
  assign negative_q = word[63];
  assign folded_i = word[31:0] ^ {32{negative_i}};
  assign folded_q = word[63:32] ^ {32{negative_q}};

  // |x| >> 1 is (folded >> 1) plus one when x is negative and even
  assign round_i = negative_i & ~word[0];
  assign round_q = negative_q & ~word[32];

  // -threshold - 1 at 34 bits, and the +1 goes into a free carry bit
  assign inverted_threshold = {2'b11, ~threshold};

  // {carry, sum} of a + b + c, carry shifted up with bit 0 free
  function automatic logic [67:0] compress(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
    logic [33:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    compress = {majority[32:0], 1'b0, a ^ b ^ c};
  endfunction

  // |I| + |Q|/2 - threshold
  logic [33:0] first_sum;
  logic [33:0] first_carry;
  logic [33:0] first_total_sum;
  logic [33:0] first_total_carry;
  logic [33:0] first_difference;

  assign {first_carry, first_sum} = compress({2'b00, folded_i},
                                             {3'b000, folded_q[31:1]},
                                             inverted_threshold);
  assign {first_total_carry, first_total_sum} = compress(first_sum,
                                                         first_carry | 34'(negative_i),
                                                         34'(round_q));
  assign first_difference = first_total_sum + (first_total_carry | 34'd1);

  // |Q| + |I|/2 - threshold
  logic [33:0] second_sum;
  logic [33:0] second_carry;
  logic [33:0] second_total_sum;
  logic [33:0] second_total_carry;
  logic [33:0] second_difference;

  assign {second_carry, second_sum} = compress({2'b00, folded_q},
                                               {3'b000, folded_i[31:1]},
                                               inverted_threshold);
  assign {second_total_carry, second_total_sum} = compress(second_sum,
                                                           second_carry | 34'(negative_q),
                                                           34'(round_i));
  assign second_difference = second_total_sum + (second_total_carry | 34'd1);

  assign below = first_difference[33] & second_difference[33];

endmodule
