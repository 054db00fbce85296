// Delay of a three-lane sample stream by a whole number of samples
module ce_delay_line #(
  parameter int WIDTH = 18,
  parameter int DELAY = 64
) (
  input  logic               clk,
  input  logic [3*WIDTH-1:0] current,
  output logic [3*WIDTH-1:0] delayed
);

  // A delay of 3q + m samples takes lanes m..2 from q cycles back and lanes 0..m-1 from q + 1 cycles back,
  // so the oldest cycle keeps only its top m lanes.
  localparam int CYCLES = DELAY / 3;
  localparam int SHIFT = DELAY % 3;

  logic [3*WIDTH-1:0] newest;

  // A packed array, so that synthesis keeps one named register per bit rather than inferring a memory
  if (CYCLES > 0) begin : g_history
    logic [CYCLES-1:0][3*WIDTH-1:0] history;

    always_ff @(posedge clk)
      history[0] <= current;

    for (genvar i = 1; i < CYCLES; i++) begin : g_shift
      always_ff @(posedge clk)
        history[i] <= history[i-1];
    end

    assign newest = history[CYCLES-1];
  end else begin : g_no_history
    assign newest = current;
  end

  if (SHIFT > 0) begin : g_oldest
    logic [SHIFT*WIDTH-1:0] oldest;

    always_ff @(posedge clk)
      oldest <= newest[3*WIDTH-1:(3-SHIFT)*WIDTH];

    assign delayed = {newest[(3-SHIFT)*WIDTH-1:0], oldest};
  end else begin : g_aligned
    assign delayed = newest;
  end

endmodule
