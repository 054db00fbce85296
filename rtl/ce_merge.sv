// Matrix merge. Each chain's rows are registered at the partition's inner edge,
// cross the spine through one more register for the northern chains, and queue in
// an 8-row FIFO. The four FIFOs are popped together into the output register,
// which numbers the matrices of a packet and flags rows of different parity. The
// first matrix after reset is bin 0 whatever its parity, since no matrix precedes it.
module ce_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [511:0] row_data,
  input  logic [3:0]   row_parity,
  input  logic [3:0]   row_valid,
  output logic [3:0]   row_ready,

  output logic [511:0] mat_data,
  output logic [6:0]   mat_bin,
  output logic         mat_valid,
  input  logic         mat_ready,

  output logic         packet_done,
  output logic         parity_error
);

  // u_chain0 and u_chain2 sit in the northern half of the die.
  localparam logic [3:0] NORTH_CHAINS = 4'b0101;

  // Ready is set only while 6 rows or fewer are queued or in flight, because two
  // more can still arrive: one in the cycle of the decision and one in the cycle
  // the partition sees the registered flag.
  localparam logic [3:0] ROOM_LIMIT = 4'd6;

  logic [128:0] head [4];
  logic [3:0]   fifo_empty;
  logic         pop;
  logic         parity_change;
  logic         parity_mismatch;
  logic         last_parity;
  logic         matrix_sent;
  logic         matrix_clk;

  for (genvar chain = 0; chain < 4; chain++) begin : g_chain
    logic         edge_valid;
    logic [128:0] edge_row;
    logic         fifo_write;
    logic [128:0] fifo_row;
    logic [3:0]   fifo_count;
    logic [3:0]   rows_held;
    logic         ready_q;

    // Row register at the partition's inner edge
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        edge_valid <= 1'b0;
      end else begin
        edge_valid <= row_valid[chain] & ready_q;
      end
    end

    always_ff @(posedge clk) begin
      edge_row <= {row_parity[chain], row_data[128 * chain +: 128]};
    end

    // Spine register for the northern chains
    if (NORTH_CHAINS[chain]) begin : g_spine
      logic         spine_valid;
      logic [128:0] spine_row;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          spine_valid <= 1'b0;
        end else begin
          spine_valid <= edge_valid;
        end
      end

      always_ff @(posedge clk) begin
        spine_row <= edge_row;
      end

      assign fifo_write = spine_valid;
      assign fifo_row = spine_row;
      assign rows_held = fifo_count + 4'(edge_valid) + 4'(spine_valid);
    end else begin : g_direct
      assign fifo_write = edge_valid;
      assign fifo_row = edge_row;
      assign rows_held = fifo_count + 4'(edge_valid);
    end

    ce_row_fifo u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (fifo_write),
      .write_data (fifo_row),
      .read       (pop),
      .read_data  (head[chain]),
      .empty      (fifo_empty[chain]),
      .count      (fifo_count)
    );

    // Ready toward the partition
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_q <= 1'b0;
      end else begin
        ready_q <= rows_held <= ROOM_LIMIT;
      end
    end

    assign row_ready[chain] = ready_q;
  end

  // Pop all four together
  assign pop = ~(|fifo_empty) & (~mat_valid | mat_ready);

  // Chain 0's parity numbers the matrices.
  assign parity_change = head[0][128] != last_parity || !matrix_sent;
  assign parity_mismatch = head[0][128] != head[1][128] || head[0][128] != head[2][128] || head[0][128] != head[3][128];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mat_valid <= 1'b0;
      mat_bin <= 7'd0;
      last_parity <= 1'b0;
      matrix_sent <= 1'b0;
      packet_done <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      mat_valid <= pop | (mat_valid & ~mat_ready);
      if (pop) begin
        last_parity <= head[0][128];
        matrix_sent <= 1'b1;
        mat_bin <= parity_change ? 7'd0 : mat_bin + 7'd1;
      end
      packet_done <= mat_valid && mat_ready && mat_bin == 7'd127;
      parity_error <= pop & parity_mismatch;
    end
  end

  // Output data register, no reset, so its gate needs none
  clock_gate u_matrix_clock_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .rst_n       (1'b1),
    .gated_clk   (matrix_clk)
  );

  always_ff @(posedge matrix_clk) begin
    for (int chain = 0; chain < 4; chain++) begin
      mat_data[128 * chain +: 128] <= head[chain][127:0];
    end
  end

endmodule
