// Cover-code pass: reads the four repetitions of each tap group from the accumulator banks and writes the
// four stream responses into the transform banks. The three banks are read together, one repetition a
// cycle. Each lane forms the 4-point Hadamard transform of its tap with one butterfly that is busy every
// cycle: y0 +- y1 and y2 +- y3 as the repetitions arrive, then streams 0 and 2 and streams 1 and 3 of the
// tap while the next tap arrives. Lanes 1 and 2 run one and two cycles behind lane 0, so each transform
// bank takes at most one write a cycle.
module ce_cover (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         abort,
  output logic         read_request,
  output logic [6:0]   read_address,
  input  logic [113:0] taps,
  output logic [3:0]   load_write,
  output logic [27:0]  load_address,
  output logic [255:0] load_data,
  output logic         load_last
);

  // A repetition fits 19 bits, a butterfly of two 20 bits and a stream response 21 bits.
  localparam int TAP_WIDTH = 19;
  localparam int PARTIAL_WIDTH = 20;
  localparam int RESPONSE_WIDTH = 21;

  // Read sequence: repetition in the low bits, tap group in the high bits. Group 32 reads nothing and
  // lets the lanes finish group 31.
  logic       running;
  logic [7:0] position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      position <= 8'd0;
    end else if (abort) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      position <= 8'd0;
    end else if (running) begin
      running <= position != 8'd131;
      position <= position + 8'd1;
    end
  end

  assign read_request = running & ~position[7];
  assign read_address = {position[1:0], position[6:2]};

  // Position of the read data, from the request to lane 2
  logic       stage_valid [1:5];
  logic [1:0] stage_repetition [1:5];
  logic [5:0] stage_group [1:5];

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      for (int i = 1; i <= 5; i++)
        stage_valid[i] <= 1'b0;
    end else begin
      stage_valid[1] <= running;
      for (int i = 2; i <= 5; i++)
        stage_valid[i] <= stage_valid[i-1];
    end
  end

  always_ff @(posedge clk) begin
    stage_repetition[1] <= position[1:0];
    stage_group[1] <= position[7:2];
    for (int i = 2; i <= 5; i++) begin
      stage_repetition[i] <= stage_repetition[i-1];
      stage_group[i] <= stage_group[i-1];
    end
  end

  // Lane skew
  logic clk_skew;

  clock_gate u_gate_skew (
    .clk         (clk),
    .enable      (stage_valid[3] | stage_valid[4]),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gated_clk   (clk_skew)
  );

  logic [2*TAP_WIDTH-1:0] lane1_delayed;
  logic [2*TAP_WIDTH-1:0] lane2_delayed;
  logic [2*TAP_WIDTH-1:0] lane2_delayed_twice;

  always_ff @(posedge clk_skew) begin
    lane1_delayed <= taps[2*TAP_WIDTH +: 2*TAP_WIDTH];
    lane2_delayed <= taps[4*TAP_WIDTH +: 2*TAP_WIDTH];
    lane2_delayed_twice <= lane2_delayed;
  end

  logic [2*TAP_WIDTH-1:0] lane_tap [3];

  assign lane_tap[0] = taps[0 +: 2*TAP_WIDTH];
  assign lane_tap[1] = lane1_delayed;
  assign lane_tap[2] = lane2_delayed_twice;

  // Lanes
  logic                        lane_even [3];
  logic                        lane_odd [3];
  logic [6:0]                  lane_address [3];
  logic [2*RESPONSE_WIDTH-1:0] lane_sum [3];
  logic [2*RESPONSE_WIDTH-1:0] lane_difference [3];

  for (genvar p = 0; p < 3; p++) begin : g_lane
    logic       valid;
    logic [1:0] repetition;
    logic [5:0] group;

    assign valid = stage_valid[3+p];
    assign repetition = stage_repetition[3+p];
    assign group = stage_group[3+p];

    // Streams 0 and 2 of the previous tap come out in repetition 0, streams 1 and 3 in repetition 2.
    assign lane_even[p] = valid & (repetition == 2'd0) & (group != 6'd0);
    assign lane_odd[p] = valid & (repetition == 2'd2) & (group != 6'd0);
    assign lane_address[p] = 7'({group, 1'b0}) + 7'(group) + 7'(p) - 7'd3;

    logic clk_held;
    logic clk_saved;
    logic clk_first;
    logic clk_second;

    clock_gate u_gate_held (
      .clk         (clk),
      .enable      (valid & ~repetition[0]),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (clk_held)
    );

    clock_gate u_gate_saved (
      .clk         (clk),
      .enable      (valid & (repetition == 2'd0)),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (clk_saved)
    );

    clock_gate u_gate_first (
      .clk         (clk),
      .enable      (valid & (repetition == 2'd1)),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (clk_first)
    );

    clock_gate u_gate_second (
      .clk         (clk),
      .enable      (valid & (repetition == 2'd3)),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (clk_second)
    );

    // Real and imaginary parts alike
    for (genvar c = 0; c < 2; c++) begin : g_part
      logic signed [TAP_WIDTH-1:0]      tap;
      logic signed [TAP_WIDTH-1:0]      held;
      logic signed [PARTIAL_WIDTH-1:0]  first_sum;
      logic signed [PARTIAL_WIDTH-1:0]  first_difference;
      logic signed [PARTIAL_WIDTH-1:0]  second_sum;
      logic signed [PARTIAL_WIDTH-1:0]  second_difference;
      logic signed [PARTIAL_WIDTH-1:0]  saved;
      logic signed [RESPONSE_WIDTH-1:0] left;
      logic signed [RESPONSE_WIDTH-1:0] right;
      logic signed [RESPONSE_WIDTH-1:0] sum;
      logic signed [RESPONSE_WIDTH-1:0] difference;

      assign tap = lane_tap[p][TAP_WIDTH*c +: TAP_WIDTH];

      // Butterfly operands: y0 and y1, y2 and y3, u0 and u2, u1 and u3
      always_comb begin
        case (repetition)
          2'd0: begin
            left = RESPONSE_WIDTH'(first_sum);
            right = RESPONSE_WIDTH'(second_sum);
          end
          2'd2: begin
            left = RESPONSE_WIDTH'(saved);
            right = RESPONSE_WIDTH'(second_difference);
          end
          default: begin
            left = RESPONSE_WIDTH'(held);
            right = RESPONSE_WIDTH'(tap);
          end
        endcase
      end

      assign sum = left + right;
      assign difference = left - right;

      always_ff @(posedge clk_held)
        held <= tap;

      always_ff @(posedge clk_saved)
        saved <= first_difference;

      always_ff @(posedge clk_first) begin
        first_sum <= PARTIAL_WIDTH'(sum);
        first_difference <= PARTIAL_WIDTH'(difference);
      end

      always_ff @(posedge clk_second) begin
        second_sum <= PARTIAL_WIDTH'(sum);
        second_difference <= PARTIAL_WIDTH'(difference);
      end

      assign lane_sum[p][RESPONSE_WIDTH*c +: RESPONSE_WIDTH] = sum;
      assign lane_difference[p][RESPONSE_WIDTH*c +: RESPONSE_WIDTH] = difference;
    end
  end

  // Output registers: streams 0 and 2 of one tap, streams 1 and 3 of another
  logic                        even_valid;
  logic                        odd_valid;
  logic [6:0]                  even_address;
  logic [6:0]                  odd_address;
  logic [2*RESPONSE_WIDTH-1:0] even_sum;
  logic [2*RESPONSE_WIDTH-1:0] even_difference;
  logic [2*RESPONSE_WIDTH-1:0] odd_sum;
  logic [2*RESPONSE_WIDTH-1:0] odd_difference;
  logic                        any_even;
  logic                        any_odd;

  assign any_even = lane_even[0] | lane_even[1] | lane_even[2];
  assign any_odd = lane_odd[0] | lane_odd[1] | lane_odd[2];

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      even_valid <= 1'b0;
      odd_valid <= 1'b0;
      load_last <= 1'b0;
    end else begin
      even_valid <= any_even;
      odd_valid <= any_odd;
      load_last <= lane_odd[2] & (stage_group[5] == 6'd32);
    end
  end

  logic clk_even;
  logic clk_odd;

  clock_gate u_gate_even (
    .clk         (clk),
    .enable      (any_even),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gated_clk   (clk_even)
  );

  clock_gate u_gate_odd (
    .clk         (clk),
    .enable      (any_odd),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gated_clk   (clk_odd)
  );

  always_ff @(posedge clk_even) begin
    if (lane_even[0]) begin
      even_address <= lane_address[0];
      even_sum <= lane_sum[0];
      even_difference <= lane_difference[0];
    end else if (lane_even[1]) begin
      even_address <= lane_address[1];
      even_sum <= lane_sum[1];
      even_difference <= lane_difference[1];
    end else begin
      even_address <= lane_address[2];
      even_sum <= lane_sum[2];
      even_difference <= lane_difference[2];
    end
  end

  always_ff @(posedge clk_odd) begin
    if (lane_odd[0]) begin
      odd_address <= lane_address[0];
      odd_sum <= lane_sum[0];
      odd_difference <= lane_difference[0];
    end else if (lane_odd[1]) begin
      odd_address <= lane_address[1];
      odd_sum <= lane_sum[1];
      odd_difference <= lane_difference[1];
    end else begin
      odd_address <= lane_address[2];
      odd_sum <= lane_sum[2];
      odd_difference <= lane_difference[2];
    end
  end

  // Transform bank ports, sign-extended to 32 bits
  assign load_write = {odd_valid, even_valid, odd_valid, even_valid};
  assign load_address = {odd_address, even_address, odd_address, even_address};

  logic [2*RESPONSE_WIDTH-1:0] response [4];

  assign response[0] = even_sum;
  assign response[1] = odd_sum;
  assign response[2] = even_difference;
  assign response[3] = odd_difference;

  for (genvar s = 0; s < 4; s++) begin : g_load
    logic [RESPONSE_WIDTH-1:0] stream_i;
    logic [RESPONSE_WIDTH-1:0] stream_q;

    assign stream_i = response[s][RESPONSE_WIDTH-1:0];
    assign stream_q = response[s][2*RESPONSE_WIDTH-1:RESPONSE_WIDTH];
    assign load_data[64*s +: 64] = {{(32-RESPONSE_WIDTH){stream_q[RESPONSE_WIDTH-1]}}, stream_q,
                                    {(32-RESPONSE_WIDTH){stream_i[RESPONSE_WIDTH-1]}}, stream_i};
  end

endmodule
