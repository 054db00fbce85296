// Noise level of the packet from the cover pass, and the packet's threshold for the transform
module ce_threshold (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         abort,
  input  logic [6:0]   noise_first,
  input  logic [6:0]   noise_last,
  input  logic [3:0]   load_write,
  input  logic [27:0]  load_address,
  input  logic [255:0] load_data,
  input  logic         load_last,
  output logic [29:0]  level,
  output logic         level_valid,
  input  logic         threshold_accept,
  input  logic [31:0]  nf_threshold,
  input  logic         nf_threshold_valid,
  output logic [31:0]  threshold
);

  import ce_pkg::*;

  // A response is below 2**20 in magnitude and its mag() below 1.5 * 2**20, so four streams over 96 taps
  // stay below 2**30, and the 30-bit level carries every bit that can be nonzero.
  localparam int RESPONSE_WIDTH = 21;
  localparam int MAGNITUDE_WIDTH = 21;
  localparam int LEVEL_WIDTH = 30;

  // Pipeline control
  logic absolute_valid;
  logic absolute_last;
  logic magnitude_valid;
  logic magnitude_last;
  logic total_valid;
  logic total_last;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      absolute_valid <= 1'b0;
      absolute_last <= 1'b0;
      magnitude_valid <= 1'b0;
      magnitude_last <= 1'b0;
      total_valid <= 1'b0;
      total_last <= 1'b0;
      level_valid <= 1'b0;
    end else begin
      absolute_valid <= |load_write;
      absolute_last <= load_last;
      magnitude_valid <= absolute_valid;
      magnitude_last <= absolute_last;
      total_valid <= magnitude_valid;
      total_last <= magnitude_last;
      level_valid <= total_last;
    end
  end

  logic clk_datapath;

  clock_gate u_gate_datapath (
    .clk         (clk),
    .enable      ((|load_write) | absolute_valid | magnitude_valid),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gated_clk   (clk_datapath)
  );

  // Absolute values, and whether the tap is written and in the noise range
  logic [RESPONSE_WIDTH-1:0] absolute_i [4];
  logic [RESPONSE_WIDTH-1:0] absolute_q [4];
  logic [3:0]                counted;

  for (genvar s = 0; s < 4; s++) begin : g_stream
    logic [RESPONSE_WIDTH-1:0] response_i;
    logic [RESPONSE_WIDTH-1:0] response_q;
    logic [6:0]                tap;

    assign response_i = load_data[64*s +: RESPONSE_WIDTH];
    assign response_q = load_data[64*s+32 +: RESPONSE_WIDTH];
    assign tap = load_address[7*s +: 7];

    always_ff @(posedge clk_datapath) begin
      absolute_i[s] <= response_i[RESPONSE_WIDTH-1] ? -response_i : response_i;
      absolute_q[s] <= response_q[RESPONSE_WIDTH-1] ? -response_q : response_q;
      counted[s] <= load_write[s] & (tap >= noise_first) & (tap <= noise_last);
    end
  end

  // Magnitudes, zero for taps that do not count
  logic [MAGNITUDE_WIDTH-1:0] stream_magnitude [4];

  always_ff @(posedge clk_datapath) begin
    for (int s = 0; s < 4; s++)
      stream_magnitude[s] <= counted[s] ? MAGNITUDE_WIDTH'(magnitude(32'(absolute_i[s]), 32'(absolute_q[s]))) : '0;
  end

  // Sum over the streams, as two carry-save rows and one adder
  localparam int TOTAL_WIDTH = MAGNITUDE_WIDTH + 2;

  function automatic logic [2*TOTAL_WIDTH-1:0] compress(input logic [TOTAL_WIDTH-1:0] a,
                                                        input logic [TOTAL_WIDTH-1:0] b,
                                                        input logic [TOTAL_WIDTH-1:0] c);
    logic [TOTAL_WIDTH-1:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    compress = {majority[TOTAL_WIDTH-2:0], 1'b0, a ^ b ^ c};
  endfunction

  logic [TOTAL_WIDTH-1:0] partial_sum;
  logic [TOTAL_WIDTH-1:0] partial_carry;
  logic [TOTAL_WIDTH-1:0] final_sum;
  logic [TOTAL_WIDTH-1:0] final_carry;
  logic [TOTAL_WIDTH-1:0] total;

  assign {partial_carry, partial_sum} = compress(TOTAL_WIDTH'(stream_magnitude[0]),
                                                 TOTAL_WIDTH'(stream_magnitude[1]),
                                                 TOTAL_WIDTH'(stream_magnitude[2]));
  assign {final_carry, final_sum} = compress(partial_sum, partial_carry, TOTAL_WIDTH'(stream_magnitude[3]));

  always_ff @(posedge clk_datapath)
    total <= final_sum + final_carry;

  // Level over the pass
  logic                   clk_level;
  logic [LEVEL_WIDTH-1:0] sum;

  clock_gate u_gate_level (
    .clk         (clk),
    .enable      (start | total_valid),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gated_clk   (clk_level)
  );

  always_ff @(posedge clk_level)
    sum <= start ? '0 : sum + LEVEL_WIDTH'(total);

  assign level = sum;

  // Threshold of the running packet, taken from the port
  always_ff @(posedge clk)
    if (threshold_accept && nf_threshold_valid)
      threshold <= nf_threshold;

endmodule
