// AXI4-Lite register block. The channel logic runs on aclk and the storage and
// counters on clk, so the partitions only ever see clk signals. Both clocks come
// from one generator with aligned rising edges, so every crossing here is timed as
// a single clk cycle. Reads and writes are both carried to clk as one-cycle
// request flags that the clk side edge-detects, so a read samples the registers at
// the same clk edge at which a write would change them.
module ce_axi_regs (
  input  logic        clk,
  input  logic        aclk,
  input  logic        core_rst_n,
  input  logic [1:0]  core_rst_ahead,
  input  logic        axi_rst_n,

  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [7:0]  s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic [4:0]  row_shift,
  output logic [6:0]  noise_first,
  output logic [6:0]  noise_last,
  output logic [15:0] noise_factor,

  input  logic        packet_running,
  input  logic        packet_waiting,
  input  logic [31:0] threshold,
  input  logic        packet_done,
  input  logic [1:0]  drop_count,
  input  logic [2:0]  drop_cause,
  input  logic [3:0]  chain_saturated,
  input  logic        parity_error
);

  localparam logic [5:0] WORD_ID = 6'd0;
  localparam logic [5:0] WORD_ROW_SHIFT = 6'd1;
  localparam logic [5:0] WORD_NOISE_RANGE = 6'd2;
  localparam logic [5:0] WORD_NOISE_FACTOR = 6'd3;
  localparam logic [5:0] WORD_STATUS = 6'd4;
  localparam logic [5:0] WORD_PACKETS = 6'd5;
  localparam logic [5:0] WORD_DROPS = 6'd6;
  localparam logic [5:0] WORD_SATURATIONS = 6'd7;
  localparam logic [5:0] WORD_PARITY_ERRORS = 6'd8;
  localparam logic [5:0] WORD_THRESHOLD = 6'd9;
  localparam logic [5:0] WORD_DROP_CAUSE = 6'd10;

  localparam logic [31:0] ID_VALUE = 32'h4443_0002;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // AXI channel state (aclk)
  logic        core_free;
  logic        aw_able;
  logic        w_able;
  logic        ar_able;
  logic        aw_held;
  logic        w_held;
  logic        write_request;
  logic        read_request;
  logic [5:0]  read_word_held;
  logic        bresp_error;
  logic        rresp_error;
  logic [5:0]  write_word;
  logic [22:0] write_data;
  logic [2:0]  write_strobe;
  logic [31:0] read_data;

  logic        aw_taken;
  logic        w_taken;
  logic        ar_taken;
  logic        write_fire;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;
  logic        rvalid_next;
  logic [5:0]  read_word;
  logic [31:0] read_value;

  // Register state (clk)
  logic        write_request_seen;
  logic        write_pulse;
  logic        read_request_seen;
  logic        read_pulse;
  logic [31:0] read_snapshot;
  logic [31:0] packets;
  logic [15:0] drops;
  logic [2:0]  drop_causes;
  logic [15:0] saturations;
  logic [15:0] parity_errors;
  logic [3:0]  saturated_q;
  logic [2:0]  saturated_sum;

  // Handshakes
  assign s_axi_awready = aw_able & axi_rst_n;
  assign s_axi_wready = w_able & axi_rst_n;
  assign s_axi_arready = ar_able & axi_rst_n;

  assign aw_taken = s_axi_awvalid & s_axi_awready;
  assign w_taken = s_axi_wvalid & s_axi_wready;
  assign ar_taken = s_axi_arvalid & s_axi_arready;

  assign write_fire = (aw_held | aw_taken) & (w_held | w_taken);
  assign aw_held_next = (aw_held | aw_taken) & ~write_fire;
  assign w_held_next = (w_held | w_taken) & ~write_fire;
  assign bvalid_next = write_fire | (s_axi_bvalid & ~s_axi_bready);
  assign rvalid_next = read_request | (s_axi_rvalid & ~s_axi_rready);

  // The ready flags are registered, because the port budgets leave no time for a
  // path from valid to ready. core_rst_ahead[0] and [1] are core_rst_n as it will be
  // one and two clk cycles later, so at an aclk edge the flags see whether the
  // register logic is in reset in either clk cycle of the aclk cycle that begins,
  // and are low in every aclk cycle in which it is. During the AXI reset they follow
  // the core reset while the port gates them with the AXI reset, so a request in the
  // first cycle after it is taken at once.
  assign core_free = &core_rst_ahead;

  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      aw_able <= core_free;
      w_able <= core_free;
      ar_able <= core_free;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      write_request <= 1'b0;
      read_request <= 1'b0;
      bresp_error <= 1'b0;
      rresp_error <= 1'b0;
    end else begin
      aw_able <= core_free & ~aw_held_next & ~bvalid_next;
      w_able <= core_free & ~w_held_next & ~bvalid_next;
      ar_able <= core_free & ~ar_taken & ~rvalid_next;
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      s_axi_bvalid <= bvalid_next;
      s_axi_rvalid <= rvalid_next;
      write_request <= write_fire;
      read_request <= ar_taken;
      if (aw_taken) begin
        bresp_error <= s_axi_awaddr[7:2] > WORD_DROP_CAUSE;
      end
      if (ar_taken) begin
        rresp_error <= read_word > WORD_DROP_CAUSE;
      end
    end
  end

  // Request contents
  always_ff @(posedge aclk) begin
    if (aw_taken) begin
      write_word <= s_axi_awaddr[7:2];
    end
    if (w_taken) begin
      write_data <= s_axi_wdata[22:0];
      write_strobe <= s_axi_wstrb[2:0];
    end
    if (ar_taken) begin
      read_word_held <= read_word;
    end
    if (read_request) begin
      read_data <= read_snapshot;
    end
  end

  assign s_axi_bresp = bresp_error ? RESP_SLVERR : RESP_OKAY;
  assign s_axi_rresp = rresp_error ? RESP_SLVERR : RESP_OKAY;
  assign s_axi_rdata = read_data;

  // Read multiplexer
  assign read_word = s_axi_araddr[7:2];

  always_comb begin
    case (read_word_held)
      WORD_ID: read_value = ID_VALUE;
      WORD_ROW_SHIFT: read_value = {27'd0, row_shift};
      WORD_NOISE_RANGE: read_value = {9'd0, noise_last, 9'd0, noise_first};
      WORD_NOISE_FACTOR: read_value = {16'd0, noise_factor};
      WORD_STATUS: read_value = {30'd0, packet_waiting, packet_running};
      WORD_PACKETS: read_value = packets;
      WORD_DROPS: read_value = {16'd0, drops};
      WORD_SATURATIONS: read_value = {16'd0, saturations};
      WORD_PARITY_ERRORS: read_value = {16'd0, parity_errors};
      WORD_THRESHOLD: read_value = threshold;
      WORD_DROP_CAUSE: read_value = {29'd0, drop_causes};
      default: read_value = 32'd0;
    endcase
  end

  // Write pulse on clk. A rising edge of the request flag is detected rather than
  // a toggle, because an AXI reset alone clears the flag and a cleared toggle would
  // look like a new write.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_request_seen <= 1'b0;
    end else begin
      write_request_seen <= write_request;
    end
  end

  assign write_pulse = write_request & ~write_request_seen;

  // Read snapshot on clk. It is taken at the edge where a write accepted in the same
  // aclk cycle lands, so a read and clear of a counter loses no event between them.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_request_seen <= 1'b0;
    end else begin
      read_request_seen <= read_request;
    end
  end

  assign read_pulse = read_request & ~read_request_seen;

  always_ff @(posedge clk) begin
    if (read_pulse) begin
      read_snapshot <= read_value;
    end
  end

  // Configuration
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      row_shift <= 5'd8;
      noise_first <= 7'h40;
      noise_last <= 7'h5F;
      noise_factor <= 16'h0100;
    end else if (write_pulse) begin
      if (write_word == WORD_ROW_SHIFT && write_strobe[0]) begin
        row_shift <= write_data[4:0];
      end
      if (write_word == WORD_NOISE_RANGE && write_strobe[0]) begin
        noise_first <= write_data[6:0];
      end
      if (write_word == WORD_NOISE_RANGE && write_strobe[2]) begin
        noise_last <= write_data[22:16];
      end
      if (write_word == WORD_NOISE_FACTOR && write_strobe[0]) begin
        noise_factor[7:0] <= write_data[7:0];
      end
      if (write_word == WORD_NOISE_FACTOR && write_strobe[1]) begin
        noise_factor[15:8] <= write_data[15:8];
      end
    end
  end

  // Saturation flags from the partitions
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      saturated_q <= 4'd0;
    end else begin
      saturated_q <= chain_saturated;
    end
  end

  assign saturated_sum = 3'(saturated_q[0]) + 3'(saturated_q[1]) + 3'(saturated_q[2]) + 3'(saturated_q[3]);

  // Counters
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      packets <= 32'd0;
    end else if (write_pulse && write_word == WORD_PACKETS) begin
      packets <= {31'd0, packet_done};
    end else begin
      packets <= packets + {31'd0, packet_done};
    end
  end

  ce_event_counter u_drops (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .clear     (write_pulse && write_word == WORD_DROPS),
    .increment ({1'b0, drop_count}),
    .count     (drops)
  );

  // Drop causes stay set until a write to DROP_CAUSE. A cause in the cycle of that
  // write is kept, as a counter keeps an increment in the cycle of its clear.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      drop_causes <= 3'd0;
    end else if (write_pulse && write_word == WORD_DROP_CAUSE) begin
      drop_causes <= drop_cause;
    end else begin
      drop_causes <= drop_causes | drop_cause;
    end
  end

  ce_event_counter u_saturations (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .clear     (write_pulse && write_word == WORD_SATURATIONS),
    .increment (saturated_sum),
    .count     (saturations)
  );

  ce_event_counter u_parity_errors (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .clear     (write_pulse && write_word == WORD_PARITY_ERRORS),
    .increment ({2'd0, parity_error}),
    .count     (parity_errors)
  );

endmodule
