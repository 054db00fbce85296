// Folds the correlator's sub-block windows into per-repetition taps in three banks, one per tap phase.
// Bank p takes lane (m + p) mod 3 with m = (k + 2) mod 3. When m + p wraps past lane 2 the tap is in the
// next cycle's samples, so that bank runs one cycle behind the others on the previous window position.
// Each bank does read, register, add, register, write, and sub-block 0 writes without reading. The add
// also completes the correlator's stage 8, and the cover pass shares the read port and read registers. The
// window's own address goes down the pipeline in a register of its own, because a sub-block 0 window of the
// next field may be issued in a cycle of the cover pass, whose address then holds the read port.
module ce_accumulator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [89:0]  a7_delayed,
  input  logic [89:0]  b7,
  input  logic         window_valid,
  input  logic [2:0]   window_subblock,
  input  logic [1:0]   window_repetition,
  input  logic [4:0]   window_group,
  input  logic         cover_read,
  input  logic [6:0]   cover_address,
  output logic [113:0] cover_taps
);

  import ce_pkg::*;

  // A tap is a sum of eight correlator outputs, each below 2**15 in magnitude, so it fits 19 bits. The
  // adders are 19 bits wide and the banks hold the sign extension to 32 bits.
  localparam int TAP_WIDTH = 19;
  localparam int STAGE7_WIDTH = 15;

  // Window position of the previous cycle, for the banks that run late
  logic       late_valid;
  logic [2:0] late_subblock;
  logic [6:0] late_address;

  always_ff @(posedge clk) begin
    if (!rst_n)
      late_valid <= 1'b0;
    else
      late_valid <= window_valid;
  end

  always_ff @(posedge clk) begin
    late_subblock <= window_subblock;
    late_address <= {window_repetition, window_group};
  end

  logic [1:0] current_rotation;
  logic [1:0] late_rotation;

  assign current_rotation = 2'((32'(window_subblock) + 2) % 3);
  assign late_rotation = 2'((32'(late_subblock) + 2) % 3);

  // Data pipeline clocks
  logic [2:0] read_taken;
  logic [2:0] add_enable;
  logic       clk_read;
  logic       clk_write;

  clock_gate u_gate_read (
    .clk         (clk),
    .enable      (|read_taken),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gated_clk   (clk_read)
  );

  clock_gate u_gate_write (
    .clk         (clk),
    .enable      (|add_enable),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gated_clk   (clk_write)
  );

  logic        bank_read_enable [3];
  logic [6:0]  bank_read_address [3];
  logic [63:0] bank_read_data [3];
  logic        bank_write_enable [3];
  logic [6:0]  bank_write_address [3];
  logic [63:0] bank_write_data [3];

  for (genvar p = 0; p < 3; p++) begin : g_bank
    // Window position of this bank
    logic       select_current;
    logic       select_late;
    logic [2:0] subblock;
    logic [1:0] rotation;

    assign select_current = window_valid & (32'(current_rotation) + p < 3);
    assign select_late = late_valid & (32'(late_rotation) + p >= 3);
    assign subblock = select_late ? late_subblock : window_subblock;
    assign rotation = select_late ? late_rotation : current_rotation;

    // Read stage
    logic       read_enable;
    logic [6:0] read_address;
    logic [6:0] window_address;
    logic       read_accumulate;
    logic       read_first;
    logic       read_use_b;
    logic       read_negate;
    logic [1:0] read_lane;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_enable <= 1'b0;
        read_accumulate <= 1'b0;
      end else begin
        read_enable <= cover_read | ((select_current | select_late) & (subblock != 3'd0));
        read_accumulate <= select_current | select_late;
      end
    end

    always_ff @(posedge clk) begin
      if (cover_read)
        read_address <= cover_address;
      else if (select_late)
        read_address <= late_address;
      else
        read_address <= {window_repetition, window_group};
      window_address <= select_late ? late_address : {window_repetition, window_group};
      read_first <= subblock == 3'd0;
      read_use_b <= SUBBLOCK_USES_GB[subblock];
      read_negate <= SUBBLOCK_NEGATIVE[subblock];
      read_lane <= 2'((32'(rotation) + p) % 3);
    end

    // Memory output stage
    logic       data_accumulate;
    logic       data_first;
    logic       data_use_b;
    logic       data_negate;
    logic [1:0] data_lane;
    logic [6:0] data_address;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_taken[p] <= 1'b0;
        data_accumulate <= 1'b0;
      end else begin
        read_taken[p] <= read_enable;
        data_accumulate <= read_accumulate;
      end
    end

    always_ff @(posedge clk) begin
      data_first <= read_first;
      data_use_b <= read_use_b;
      data_negate <= read_negate;
      data_lane <= read_lane;
      data_address <= window_address;
    end

    logic [63:0]                 bank_data;
    logic signed [TAP_WIDTH-1:0] stored_i;
    logic signed [TAP_WIDTH-1:0] stored_q;

    assign bank_data = bank_read_data[p];

    always_ff @(posedge clk_read) begin
      stored_i <= bank_data[TAP_WIDTH-1:0];
      stored_q <= bank_data[32+TAP_WIDTH-1:32];
    end

    assign cover_taps[2*TAP_WIDTH*p +: 2*TAP_WIDTH] = {stored_q, stored_i};

    // Add stage
    logic       add_first;
    logic       add_negate_a;
    logic       add_negate_b;
    logic [2:0] add_lane;
    logic [6:0] add_address;

    always_ff @(posedge clk) begin
      if (!rst_n)
        add_enable[p] <= 1'b0;
      else
        add_enable[p] <= data_accumulate;
    end

    // S[k] a8 = S[k] (a7' + b7) and S[k] b8 = S[k] (a7' - b7). The lane select is registered one-hot,
    // because it fans out to every operand bit in the tightest stage.
    always_ff @(posedge clk) begin
      add_first <= data_first;
      add_negate_a <= data_negate;
      add_negate_b <= data_negate ^ data_use_b;
      add_lane <= 3'b001 << data_lane;
      add_address <= data_address;
    end

    logic signed [STAGE7_WIDTH-1:0] a_i;
    logic signed [STAGE7_WIDTH-1:0] a_q;
    logic signed [STAGE7_WIDTH-1:0] b_i;
    logic signed [STAGE7_WIDTH-1:0] b_q;
    logic        [TAP_WIDTH-1:0]    mask_a;
    logic        [TAP_WIDTH-1:0]    mask_b;
    logic signed [TAP_WIDTH-1:0]    base_i;
    logic signed [TAP_WIDTH-1:0]    base_q;

    always_comb begin
      a_i = '0;
      a_q = '0;
      b_i = '0;
      b_q = '0;
      for (int lane = 0; lane < 3; lane++) begin
        a_i |= a7_delayed[2*STAGE7_WIDTH*lane +: STAGE7_WIDTH] & {STAGE7_WIDTH{add_lane[lane]}};
        b_i |= b7[2*STAGE7_WIDTH*lane +: STAGE7_WIDTH] & {STAGE7_WIDTH{add_lane[lane]}};
        a_q |= a7_delayed[2*STAGE7_WIDTH*lane+STAGE7_WIDTH +: STAGE7_WIDTH] & {STAGE7_WIDTH{add_lane[lane]}};
        b_q |= b7[2*STAGE7_WIDTH*lane+STAGE7_WIDTH +: STAGE7_WIDTH] & {STAGE7_WIDTH{add_lane[lane]}};
      end
    end

    assign mask_a = {TAP_WIDTH{add_negate_a}};
    assign mask_b = {TAP_WIDTH{add_negate_b}};
    assign base_i = add_first ? '0 : stored_i;
    assign base_q = add_first ? '0 : stored_q;

    // Write stage
    logic                        write_enable;
    logic [6:0]                  write_address;
    logic signed [TAP_WIDTH-1:0] sum_i;
    logic signed [TAP_WIDTH-1:0] sum_q;

    always_ff @(posedge clk) begin
      if (!rst_n)
        write_enable <= 1'b0;
      else
        write_enable <= add_enable[p];
    end

    // Negation is inversion plus one, and the two ones enter as carries.
    always_ff @(posedge clk_write) begin
      write_address <= add_address;
      sum_i <= base_i + (TAP_WIDTH'(a_i) ^ mask_a) + (TAP_WIDTH'(b_i) ^ mask_b)
             + TAP_WIDTH'(add_negate_a) + TAP_WIDTH'(add_negate_b);
      sum_q <= base_q + (TAP_WIDTH'(a_q) ^ mask_a) + (TAP_WIDTH'(b_q) ^ mask_b)
             + TAP_WIDTH'(add_negate_a) + TAP_WIDTH'(add_negate_b);
    end

    assign bank_read_enable[p] = read_enable;
    assign bank_read_address[p] = read_address;
    assign bank_write_enable[p] = write_enable;
    assign bank_write_address[p] = write_address;
    assign bank_write_data[p] = {{(32-TAP_WIDTH){sum_q[TAP_WIDTH-1]}}, sum_q,
                                 {(32-TAP_WIDTH){sum_i[TAP_WIDTH-1]}}, sum_i};
  end

  // Banks
  ram_1r1w_128x64 u_bank0 (
    .clk           (clk),
    .read_enable   (bank_read_enable[0]),
    .read_address  (bank_read_address[0]),
    .read_data     (bank_read_data[0]),
    .write_enable  (bank_write_enable[0]),
    .write_address (bank_write_address[0]),
    .write_data    (bank_write_data[0])
  );

  ram_1r1w_128x64 u_bank1 (
    .clk           (clk),
    .read_enable   (bank_read_enable[1]),
    .read_address  (bank_read_address[1]),
    .read_data     (bank_read_data[1]),
    .write_enable  (bank_write_enable[1]),
    .write_address (bank_write_address[1]),
    .write_data    (bank_write_data[1])
  );

  ram_1r1w_128x64 u_bank2 (
    .clk           (clk),
    .read_enable   (bank_read_enable[2]),
    .read_address  (bank_read_address[2]),
    .read_data     (bank_read_data[2]),
    .write_enable  (bank_write_enable[2]),
    .write_address (bank_write_address[2]),
    .write_data    (bank_write_data[2])
  );

endmodule
