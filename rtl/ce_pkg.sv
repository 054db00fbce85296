// Shared constants and functions of the channel estimator
package ce_pkg;

  // Sub-block pattern of a repetition: bit k set when sub-block k carries Gb
  localparam logic [7:0] SUBBLOCK_USES_GB = 8'b1110_1000;

  // Bit k set when sub-block k is sent negated
  localparam logic [7:0] SUBBLOCK_NEGATIVE = 8'b1110_0000;

  localparam int TAPS = 96;
  localparam int BINS = 128;
  localparam int FIELD_CYCLES = 3072;
  localparam int REPETITION_CYCLES = 768;

  // Magnitude estimate max + min/2, saturated to 32 bits
  function automatic logic [31:0] magnitude(input logic [31:0] re, input logic [31:0] im);
    logic [31:0] abs_re;
    logic [31:0] abs_im;
    logic [31:0] larger;
    logic [31:0] smaller;
    logic [32:0] sum;
    abs_re = re[31] ? 32'(-re) : re;
    abs_im = im[31] ? 32'(-im) : im;
    larger = (abs_re > abs_im) ? abs_re : abs_im;
    smaller = (abs_re > abs_im) ? abs_im : abs_re;
    sum = {1'b0, larger} + {2'b0, smaller[31:1]};
    magnitude = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

endpackage
