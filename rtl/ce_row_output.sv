// Row output: rounds each 32-bit bin component to 16 bits by the packet's shift and saturates it, straight
// into the row register. A skid register holds one more row, so in_ready comes from flip-flops alone and the
// late row_ready from the spine reaches only the load enables.
module ce_row_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [4:0]   shift,
  input  logic         parity,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  output logic         row_valid,
  input  logic         row_ready,
  output logic [127:0] row_data,
  output logic         row_parity,
  output logic         saturated
);

  logic [4:0]   shift_amount;
  logic [127:0] rounded;
  logic [7:0]   clipped;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_clipped;
  logic         accept;
  logic         row_free;
  logic         row_load;
  logic         skid_load;

  assign shift_amount = (shift > 5'd16) ? 5'd16 : shift;

  // Components in row order: stream s I at 2s, Q at 2s + 1
  for (genvar k = 0; k < 8; k++) begin : g_component
    // Each component has its own registered copy of the shift, so that the select of its 17-bit shifter
    // is a short net with one driver near it (one shared select drove all eight over 0.32 ns of slew). The
    // shift is the packet's copy, taken at the packet's start, and the first row of a packet comes more
    // than a thousand cycles later, so the copy's cycle of delay is never seen at the row.
    logic [4:0]  shift_copy;
    logic [15:0] reach;
    logic [31:0] word;
    logic [16:0] window;
    logic [16:0] incremented;
    logic        low_ones;
    logic        same;
    logic        ones;
    logic        fits;

    // With t = 2x >>> sh, the result (x + 2**(sh - 1)) >>> sh is (t + 1) >>> 1, which also gives x at
    // sh = 0. Its low 16 bits come from bits 16:0 of t.
    (* keep *) always_ff @(posedge clk) shift_copy <= shift_amount;

    // reach[i] is set when bit i + 15 of a word lies in the part that the shift drops below bit 16
    for (genvar i = 0; i < 16; i++) begin : g_reach
      assign reach[i] = 5'(i) >= shift_copy;
    end

    assign word = in_data[32 * k +: 32];
    assign window = 17'({word, 1'b0} >> shift_copy);
    assign incremented = window + 17'd1;

    // It fits 16 bits when bits 32:16 of t + 1 agree. Without a carry out of bits 15:0 that is bits 32:16
    // of t, else bits 32:17 of t must be all ones. Bits 32:16 of t are word[31:15 + sh], sign-extended.
    assign low_ones = &window[15:0];
    assign same = &(~(word[30:15] ^ {16{word[31]}}) | ~reach);
    assign ones = word[31] & (&(word[30:16] | ~reach[14:0]));
    assign fits = low_ones ? ones : same;
    assign clipped[k] = !fits;

    always_comb begin
      if (fits) begin
        rounded[16 * k +: 16] = incremented[16:1];
      end else if (word[31]) begin
        rounded[16 * k +: 16] = 16'h8000;
      end else begin
        rounded[16 * k +: 16] = 16'h7FFF;
      end
    end
  end

  // A new row goes to the row register when that is free and the skid is empty, else to the skid.
  assign in_ready = !(row_valid && skid_valid);
  assign accept = in_valid && in_ready;
  assign row_free = !row_valid || row_ready;
  assign row_load = row_free && (skid_valid || accept);
  assign skid_load = accept && (skid_valid || !row_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      skid_valid <= 1'b0;
      saturated <= 1'b0;
    end else begin
      row_valid <= row_load || (row_valid && !row_ready);
      skid_valid <= row_free ? (skid_valid && accept) : (skid_valid || accept);
      saturated <= row_load && (skid_valid ? skid_clipped : |clipped);
    end
  end

  logic skid_clk;
  logic row_clk;

  clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gated_clk   (skid_clk)
  );

  clock_gate u_gate_row (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= rounded;
    skid_clipped <= |clipped;
  end

  always_ff @(posedge row_clk) begin
    row_data <= skid_valid ? skid_data : rounded;
    row_parity <= parity;
  end

endmodule
