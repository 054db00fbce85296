// Radix-2 transform of the four stream responses, in place in four single-port banks, and the bin-ordered
// read-out. Bank s holds stream s. In every four-cycle frame it reads x[u] in slot s, writes an x[v] in slot
// s+1, reads x[v] in slot s+2 and writes an x[u] in slot s+3, so the butterfly pipeline takes the streams in
// turn and finishes one butterfly a cycle. A stage is 65 frames, 64 butterflies and one frame of drain, and
// the read-out starts after stage 6. The bank read registers double as the output register of the read-out.
module ce_transform #(
  parameter int MULTIPLIERS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   load_write,
  input  logic [27:0]  load_address,
  input  logic [255:0] load_data,
  input  logic         start,
  input  logic [31:0]  threshold,
  input  logic         abort,
  output logic         busy,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [6:0]   out_bin
);

  // Pipeline of one butterfly of stream s, by cycle after its x[u] read is at the bank pins:
  //   0  read x[u]
  //   1  x[u] at the memory output
  //   2  read x[v], x[u] in the read register
  //   3  x[u] and x[v] into the pipeline
  //   4  both operands compared with the threshold
  //   5  x[u] + x[v] to the write register, x[u] - x[v] registered
  //   6  multipliers, carry-save products registered
  //   7  product adder, rotated difference registered, write x[u]
  //   8  rotated difference to the write register
  //   9  write x[v]
  // The writes in slots s+1 and s+3 belong to earlier butterflies, so the last writes of a stage reach into
  // frame 1 of the next. With MULTIPLIERS = 2 the whole pipeline holds for a cycle while the multipliers take
  // the first half of a two-cycle rotation, and the bank accesses of that cycle move to the next.

  localparam logic [45:0] ROUNDING = 46'd8192;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    READOUT
  } state_t;

  state_t state;
  logic   running;
  logic   reading;
  logic   launch;
  logic   stall;
  logic   stall_next;
  logic   advance;
  logic   last_access;
  logic   pop;

  assign running = state == RUN;
  assign reading = state == READOUT;
  assign launch = state == IDLE && start;
  assign advance = running && !stall;
  assign busy = state != IDLE;

  // Position of the accesses at the bank pins: stage, frame 0 to 64, slot
  logic [2:0] stage;
  logic [6:0] frame;
  logic [1:0] slot;

  // The x[v] write of stage 6's last butterfly is at the pins in stage 7, frame 1, slot 0.
  assign last_access = stage == 3'd7 && frame == 7'd1 && slot == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (abort) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (advance && last_access) begin
            state <= READOUT;
          end
        end
        default: begin
          if (pop && out_bin == 7'd127) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Position of the next cycle
  logic [2:0] next_stage;
  logic [6:0] next_frame;
  logic [1:0] next_slot;
  logic [2:0] target_stage;
  logic [6:0] target_frame;
  logic [1:0] target_slot;

  always_comb begin
    next_stage = stage;
    next_frame = frame;
    next_slot = slot + 2'd1;
    if (slot == 2'd3 && frame == 7'd64) begin
      next_frame = 7'd0;
      next_stage = stage + 3'd1;
    end else if (slot == 2'd3) begin
      next_frame = frame + 7'd1;
    end
  end

  always_comb begin
    if (launch) begin
      target_stage = 3'd0;
      target_frame = 7'd0;
      target_slot = 2'd0;
    end else if (advance) begin
      target_stage = next_stage;
      target_frame = next_frame;
      target_slot = next_slot;
    end else begin
      target_stage = stage;
      target_frame = frame;
      target_slot = slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= 3'd0;
      frame <= 7'd0;
      slot <= 2'd0;
    end else begin
      stage <= target_stage;
      frame <= target_frame;
      slot <= target_slot;
    end
  end

  // Butterfly of a position some frames back. Before frame 0 come the previous stage's frames 64, 63 and
  // 62, and frame 64 holds no butterfly.
  typedef struct packed {
    logic       valid;
    logic [2:0] stage;
    logic [5:0] number;
  } butterfly_t;

  function automatic butterfly_t butterfly_back(input logic [2:0] stage_number,
                                                input logic [6:0] frame_number,
                                                input logic [1:0] frames);
    logic [7:0] position;
    if (frame_number >= 7'(frames)) begin
      position = {1'b0, frame_number} - 8'(frames);
      butterfly_back.stage = stage_number;
      butterfly_back.valid = stage_number <= 3'd6 && position < 8'd64;
    end else begin
      position = {1'b0, frame_number} + 8'd65 - 8'(frames);
      butterfly_back.stage = stage_number - 3'd1;
      butterfly_back.valid = stage_number != 3'd0 && position < 8'd64;
    end
    butterfly_back.number = position[5:0];
  endfunction

  // Stage m pairs the addresses that differ in bit 6 - m.
  function automatic logic [6:0] butterfly_address(input butterfly_t butterfly, input logic lower);
    case (butterfly.stage)
      3'd0: butterfly_address = {lower, butterfly.number};
      3'd1: butterfly_address = {butterfly.number[5], lower, butterfly.number[4:0]};
      3'd2: butterfly_address = {butterfly.number[5:4], lower, butterfly.number[3:0]};
      3'd3: butterfly_address = {butterfly.number[5:3], lower, butterfly.number[2:0]};
      3'd4: butterfly_address = {butterfly.number[5:2], lower, butterfly.number[1:0]};
      3'd5: butterfly_address = {butterfly.number[5:1], lower, butterfly.number[0]};
      default: butterfly_address = {butterfly.number, lower};
    endcase
  endfunction

  // The four accesses of the next cycle. In slot t, bank t reads x[u] of the current frame's butterfly,
  // bank t-1 writes x[v] of the one two frames back (three in slot 0), bank t-2 reads x[v] of the current
  // one (one back in slots 0 and 1) and bank t-3 writes x[u] of the one two frames back (one in slot 3).
  butterfly_t current;
  butterfly_t one_back;
  butterfly_t two_back;
  butterfly_t three_back;
  butterfly_t upper_write;
  butterfly_t lower_read;
  butterfly_t lower_write;
  logic [6:0] upper_read_address;
  logic [6:0] lower_write_address;
  logic [6:0] lower_read_address;
  logic [6:0] upper_write_address;

  assign current = butterfly_back(target_stage, target_frame, 2'd0);
  assign one_back = butterfly_back(target_stage, target_frame, 2'd1);
  assign two_back = butterfly_back(target_stage, target_frame, 2'd2);
  assign three_back = butterfly_back(target_stage, target_frame, 2'd3);

  assign lower_write = (target_slot == 2'd0) ? three_back : two_back;
  assign lower_read = target_slot[1] ? current : one_back;
  assign upper_write = (target_slot == 2'd3) ? one_back : two_back;

  assign upper_read_address = butterfly_address(current, 1'b0);
  assign lower_write_address = butterfly_address(lower_write, 1'b1);
  assign lower_read_address = butterfly_address(lower_read, 1'b1);
  assign upper_write_address = butterfly_address(upper_write, 1'b0);

  // Read-out: the memory output holds a word until the next read, and the read registers are the output
  // register. A read is issued a cycle ahead on the guess that out_ready stays as it is. When the guess
  // fails, the next read overwrites a word that was not taken, so that word is read again.
  logic       issued;
  logic [6:0] issued_bin;
  logic       fetched;
  logic [6:0] fetched_bin;
  logic [7:0] next_bin;
  logic       move;
  logic       lost;
  logic       more;
  logic       fetched_after;
  logic       valid_after;
  logic       issue;
  logic [6:0] fetch_bin;
  logic [6:0] fetch_address;

  assign pop = out_valid && out_ready;
  assign move = fetched && (!out_valid || pop);
  assign lost = issued && fetched && !move;
  assign fetch_bin = lost ? fetched_bin : next_bin[6:0];
  assign more = lost || !next_bin[7];
  assign fetched_after = !lost && (issued || (fetched && !move));
  assign valid_after = move || (out_valid && !pop);
  assign issue = reading && more && (!(fetched_after && valid_after) || out_ready);

  for (genvar i = 0; i < 7; i++) begin : g_bit_reverse
    assign fetch_address[i] = fetch_bin[6 - i];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      fetched <= 1'b0;
      issued <= 1'b0;
      next_bin <= 8'd0;
    end else if (abort || launch) begin
      out_valid <= 1'b0;
      fetched <= 1'b0;
      issued <= 1'b0;
      next_bin <= 8'd0;
    end else begin
      out_valid <= valid_after;
      fetched <= fetched_after;
      issued <= issue;
      if (issue) begin
        next_bin <= {1'b0, fetch_bin} + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issued_bin <= fetch_bin;
    end
    if (issued) begin
      fetched_bin <= issued_bin;
    end
    if (move) begin
      out_bin <= fetched_bin;
    end
  end

  // Banks
  logic [6:0]   bank_address [4];
  logic         bank_enable [4];
  logic         bank_write [4];
  logic [63:0]  bank_data [4];
  logic [63:0]  bank_read [4];
  logic [63:0]  read_word [4];
  logic [255:0] bank_outputs;
  logic [63:0]  butterfly_sum;
  logic [63:0]  rotated;

  for (genvar s = 0; s < 4; s++) begin : g_bank
    logic [1:0]  access_role;
    logic [1:0]  pin_role;
    logic [6:0]  address_next;
    logic        enable_next;
    logic        write_next;
    logic [63:0] data_next;
    logic        capture;
    logic        load;
    logic        read_clk;
    logic        write_clk;
    logic [63:0] data;
    logic [63:0] word;

    // Role 0 reads x[u], 1 writes x[v], 2 reads x[v], 3 writes x[u]
    assign access_role = 2'(target_slot - 2'(s));
    assign pin_role = 2'(slot - 2'(s));

    always_comb begin
      if (reading) begin
        address_next = fetch_address;
        enable_next = issue;
        write_next = 1'b0;
      end else if (running || launch) begin
        case (access_role)
          2'd0: begin
            address_next = upper_read_address;
            enable_next = current.valid;
            write_next = 1'b0;
          end
          2'd1: begin
            address_next = lower_write_address;
            enable_next = lower_write.valid;
            write_next = 1'b1;
          end
          2'd2: begin
            address_next = lower_read_address;
            enable_next = lower_read.valid;
            write_next = 1'b0;
          end
          default: begin
            address_next = upper_write_address;
            enable_next = upper_write.valid;
            write_next = 1'b1;
          end
        endcase
      end else begin
        address_next = load_address[7 * s +: 7];
        enable_next = load_write[s];
        write_next = 1'b1;
      end
    end

    // Address and controls are registered right at the macro pins.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_enable[s] <= 1'b0;
        bank_write[s] <= 1'b0;
      end else begin
        bank_enable[s] <= enable_next && !stall_next;
        bank_write[s] <= write_next;
      end
    end

    always_ff @(posedge clk) begin
      bank_address[s] <= address_next;
    end

    // Write data: a load, the rotated difference in role 0 or x[u] + x[v] in role 1
    always_comb begin
      if (state == IDLE) begin
        data_next = load_data[64 * s +: 64];
      end else if (pin_role[0]) begin
        data_next = butterfly_sum;
      end else begin
        data_next = rotated;
      end
    end

    assign load = (state == IDLE && load_write[s]) || (advance && !pin_role[1]);

    clock_gate u_gate_write (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      data <= data_next;
    end

    assign bank_data[s] = data;

    // Read register: x[u] the cycle after its read, or when the read-out moves a word on
    assign capture = (advance && pin_role == 2'd1) || (reading && move);

    clock_gate u_gate_read (
      .clk         (clk),
      .enable      (capture),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      word <= bank_read[s];
    end

    assign read_word[s] = word;
    assign bank_outputs[64 * s +: 64] = bank_read[s];
  end

  ram_sp_128x64 u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_data[0]),
    .read_data  (bank_read[0])
  );

  ram_sp_128x64 u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_data[1]),
    .read_data  (bank_read[1])
  );

  ram_sp_128x64 u_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_data[2]),
    .read_data  (bank_read[2])
  );

  ram_sp_128x64 u_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_data[3]),
    .read_data  (bank_read[3])
  );

  assign out_data = {read_word[3], read_word[2], read_word[1], read_word[0]};

  // Butterfly pipeline registers, clocked only while the pipeline moves
  logic pipeline_clk;

  clock_gate u_gate_pipeline (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gated_clk   (pipeline_clk)
  );

  // Operand select, one-hot by stream and registered a cycle ahead, because the slot would otherwise fan
  // out to all 128 operand multiplexers. It picks the bank in role 3, which holds x[u] in its read register
  // and x[v] at its memory output.
  logic [3:0] operand_select;

  function automatic logic [3:0] one_hot(input logic [1:0] stream);
    one_hot = 4'b0001 << stream;
  endfunction

  function automatic logic [63:0] pick(input logic [3:0] select, input logic [255:0] words);
    pick = '0;
    for (int s = 0; s < 4; s++) begin
      pick = pick | (words[64 * s +: 64] & {64{select[s]}});
    end
  endfunction

  always_ff @(posedge clk) begin
    operand_select <= one_hot(target_slot + 2'd1);
  end

  // Operands (cycle 3) and the stage-0 threshold (cycle 4)
  logic [63:0] upper;
  logic [63:0] upper_late;
  logic [63:0] lower;
  logic [63:0] lower_late;
  logic        upper_below;
  logic        lower_below;
  logic        first_stage;
  logic        lower_unwritten;
  // The zero flags each select 96 operand bits. With one register a flag, the lower flag drove 52 loads
  // from one buffer with 205 ps of slew at the far ones, so each flag has a registered copy for the I
  // half, the Q half and the pair sum.
  logic        upper_zero_i;
  logic        upper_zero_q;
  logic        upper_zero_pair;
  logic        lower_zero_i;
  logic        lower_zero_q;
  logic        lower_zero_pair;

  assign first_stage = stage == 3'd0;

  // In stage 0, x[v] is at 64 + the butterfly number, and addresses 96 and up read as zero. In cycle 4 the
  // butterfly number is the frame less one.
  assign lower_unwritten = frame >= 7'd33;

  ce_tap_compare u_upper_compare (
    .word      (upper),
    .threshold (threshold),
    .below     (upper_below)
  );

  ce_tap_compare u_lower_compare (
    .word      (lower),
    .threshold (threshold),
    .below     (lower_below)
  );

  always_ff @(posedge pipeline_clk) begin
    upper <= pick(operand_select, out_data);
    lower <= pick(operand_select, bank_outputs);
    upper_late <= upper;
    lower_late <= lower;
  end

  (* keep *) always_ff @(posedge pipeline_clk) upper_zero_i <= first_stage && upper_below;
  (* keep *) always_ff @(posedge pipeline_clk) upper_zero_q <= first_stage && upper_below;
  (* keep *) always_ff @(posedge pipeline_clk) upper_zero_pair <= first_stage && upper_below;
  (* keep *) always_ff @(posedge pipeline_clk) lower_zero_i <= first_stage && (lower_below || lower_unwritten);
  (* keep *) always_ff @(posedge pipeline_clk) lower_zero_q <= first_stage && (lower_below || lower_unwritten);
  (* keep *) always_ff @(posedge pipeline_clk) lower_zero_pair <= first_stage && (lower_below || lower_unwritten);

  // Sum and difference (cycle 5)
  logic [63:0] upper_operand;
  logic [63:0] lower_operand;
  logic [63:0] difference;

  assign upper_operand[31:0] = upper_zero_i ? 32'd0 : upper_late[31:0];
  assign upper_operand[63:32] = upper_zero_q ? 32'd0 : upper_late[63:32];
  assign lower_operand[31:0] = lower_zero_i ? 32'd0 : lower_late[31:0];
  assign lower_operand[63:32] = lower_zero_q ? 32'd0 : lower_late[63:32];
  assign butterfly_sum[31:0] = upper_operand[31:0] + lower_operand[31:0];
  assign butterfly_sum[63:32] = upper_operand[63:32] + lower_operand[63:32];

  always_ff @(posedge pipeline_clk) begin
    difference[31:0] <= upper_operand[31:0] - lower_operand[31:0];
    difference[63:32] <= upper_operand[63:32] - lower_operand[63:32];
  end

  // Twiddle of the butterfly that enters the multipliers: its index is taken in slot 1 of the butterfly's
  // read frame and the Booth digits in slot 1 of the next frame, where they stay for the four streams.
  logic [5:0]  twiddle_index;
  logic [15:0] cosine;
  logic [15:0] minus_sine;
  logic [15:0] sine;
  logic [15:0] minus_sine_minus_cosine;
  logic [15:0] sine_minus_cosine;
  logic        twiddle_clk;

  always_ff @(posedge clk) begin
    if (advance && slot == 2'd1) begin
      twiddle_index <= 6'(frame[5:0] << stage);
    end
  end

  ce_twiddle #(.MULTIPLIERS(MULTIPLIERS)) u_twiddle (
    .index                   (twiddle_index),
    .cosine                  (cosine),
    .minus_sine              (minus_sine),
    .sine                    (sine),
    .minus_sine_minus_cosine (minus_sine_minus_cosine),
    .sine_minus_cosine       (sine_minus_cosine)
  );

  clock_gate u_gate_twiddle (
    .clk         (clk),
    .enable      (advance && slot == 2'd1),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gated_clk   (twiddle_clk)
  );

  function automatic logic [23:0] booth_digits(input logic [15:0] value);
    logic [16:0] extended;
    logic [2:0]  group;
    extended = {value, 1'b0};
    for (int j = 0; j < 8; j++) begin
      group = extended[2 * j +: 3];
      booth_digits[3 * j + 2] = group[2] & ~(group[1] & group[0]);
      booth_digits[3 * j + 1] = group == 3'b011 || group == 3'b100;
      booth_digits[3 * j] = group[1] ^ group[0];
    end
  endfunction

  // Carry-save products: real part = rows 0 + 1, imaginary part = rows 2 + 3
  logic [45:0] rotation_sum [4];
  logic [45:0] rotation_carry [4];

  if (MULTIPLIERS == 2) begin : g_two_multipliers
    // Two cycles for every twiddle but C = 16384 (e = 0) and C = 0 (e = 32). The first half forms
    // D.I * C and D.Q * -N, the second D.I * N and D.Q * C. With e = 0 or 32 the two multipliers give
    // the two nonzero products at once, and a constant pair stands in for each zero product.
    logic [23:0] cosine_digits;
    logic [23:0] minus_sine_digits;
    logic [23:0] sine_digits;
    logic        unit;
    logic        quarter;
    logic [23:0] first_digits;
    logic [23:0] second_digits;
    logic [45:0] first_sum;
    logic [45:0] first_carry;
    logic [45:0] second_sum;
    logic [45:0] second_carry;
    logic [45:0] held_first_sum;
    logic [45:0] held_first_carry;
    logic [45:0] held_second_sum;
    logic [45:0] held_second_carry;
    logic [45:0] product_sum [4];
    logic [45:0] product_carry [4];
    butterfly_t  pending;
    logic [5:0]  pending_index;
    logic        hold_clk;

    always_ff @(posedge twiddle_clk) begin
      cosine_digits <= booth_digits(cosine);
      minus_sine_digits <= booth_digits(minus_sine);
      sine_digits <= booth_digits(sine);
      unit <= twiddle_index == 6'd0;
      quarter <= twiddle_index == 6'd32;
    end

    // A butterfly in cycle 5 (one frame back, two in slot 0) whose twiddle takes two cycles holds the
    // pipeline in the next cycle.
    assign pending = butterfly_back(stage, frame, (slot == 2'd0) ? 2'd2 : 2'd1);
    assign pending_index = 6'(pending.number << pending.stage);
    assign stall_next = advance && !abort && pending.valid && pending_index[4:0] != 5'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stall <= 1'b0;
      end else begin
        stall <= stall_next;
      end
    end

    assign first_digits = (stall || unit) ? cosine_digits : minus_sine_digits;
    assign second_digits = (stall || quarter) ? sine_digits : cosine_digits;

    ce_multiplier #(.WIDTH(32), .OFFSET(ROUNDING)) u_multiplier_0 (
      .multiplicand (difference[31:0]),
      .digits       (first_digits),
      .sum          (first_sum),
      .carry        (first_carry)
    );

    ce_multiplier #(.WIDTH(32)) u_multiplier_1 (
      .multiplicand (difference[63:32]),
      .digits       (second_digits),
      .sum          (second_sum),
      .carry        (second_carry)
    );

    clock_gate u_gate_hold (
      .clk         (clk),
      .enable      (stall),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      held_first_sum <= first_sum;
      held_first_carry <= first_carry;
      held_second_sum <= second_sum;
      held_second_carry <= second_carry;
    end

    always_ff @(posedge pipeline_clk) begin
      if (unit) begin
        product_sum[0] <= first_sum;
        product_carry[0] <= first_carry;
        product_sum[1] <= 46'd0;
        product_carry[1] <= 46'd0;
        product_sum[2] <= ROUNDING;
        product_carry[2] <= 46'd0;
        product_sum[3] <= second_sum;
        product_carry[3] <= second_carry;
      end else if (quarter) begin
        product_sum[0] <= ROUNDING;
        product_carry[0] <= 46'd0;
        product_sum[1] <= second_sum;
        product_carry[1] <= second_carry;
        product_sum[2] <= first_sum;
        product_carry[2] <= first_carry;
        product_sum[3] <= 46'd0;
        product_carry[3] <= 46'd0;
      end else begin
        product_sum[0] <= held_first_sum;
        product_carry[0] <= held_first_carry;
        product_sum[1] <= held_second_sum;
        product_carry[1] <= held_second_carry;
        product_sum[2] <= first_sum;
        product_carry[2] <= first_carry;
        product_sum[3] <= second_sum;
        product_carry[3] <= second_carry;
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_product
      assign rotation_sum[k] = product_sum[k];
      assign rotation_carry[k] = product_carry[k];
    end
  end else if (MULTIPLIERS == 3) begin : g_three_multipliers
    // C * (D.I + D.Q) is shared: real = C(D.I + D.Q) + D.Q * -(C + N),
    // imaginary = C(D.I + D.Q) + D.I * (N - C).
    // D.I + D.Q is taken as (u.I + u.Q) - (v.I + v.Q). We form the pair sums a cycle early from the operand
    // registers, so the low 32 bits need one subtraction as D does, and bit 32 is formed in front of the
    // multiplier. The sum then costs no pipeline stage and is no deeper than D.
    logic [23:0] cosine_digits;
    logic [23:0] difference_digits;
    logic [23:0] sum_digits;
    logic [31:0] upper_pair;
    logic [31:0] lower_pair;
    logic [31:0] upper_pair_operand;
    logic [31:0] lower_pair_operand;
    logic [31:0] combined_low;
    logic [32:0] combined;
    logic [45:0] shared_sum;
    logic [45:0] shared_carry;
    logic [45:0] real_sum;
    logic [45:0] real_carry;
    logic [45:0] imaginary_sum;
    logic [45:0] imaginary_carry;
    logic [45:0] product_sum [3];
    logic [45:0] product_carry [3];

    assign stall_next = 1'b0;
    assign stall = 1'b0;

    always_ff @(posedge twiddle_clk) begin
      cosine_digits <= booth_digits(cosine);
      difference_digits <= booth_digits(minus_sine_minus_cosine);
      sum_digits <= booth_digits(sine_minus_cosine);
    end

    // Pair sums (cycle 4)
    always_ff @(posedge pipeline_clk) begin
      upper_pair <= upper[31:0] + upper[63:32];
      lower_pair <= lower[31:0] + lower[63:32];
    end

    // Low 32 bits of D.I + D.Q (cycle 5)
    assign upper_pair_operand = upper_zero_pair ? 32'd0 : upper_pair;
    assign lower_pair_operand = lower_zero_pair ? 32'd0 : lower_pair;

    always_ff @(posedge pipeline_clk) begin
      combined_low <= upper_pair_operand - lower_pair_operand;
    end

    // Bit 32 (cycle 6) is the sign of D.I and D.Q when they agree, and otherwise the sum fits 32 bits.
    assign combined[31:0] = combined_low;
    assign combined[32] = (difference[31] == difference[63]) ? difference[31] : combined_low[31];

    ce_multiplier #(.WIDTH(33), .OFFSET(ROUNDING)) u_multiplier_0 (
      .multiplicand (combined),
      .digits       (cosine_digits),
      .sum          (shared_sum),
      .carry        (shared_carry)
    );

    ce_multiplier #(.WIDTH(32)) u_multiplier_1 (
      .multiplicand (difference[63:32]),
      .digits       (sum_digits),
      .sum          (real_sum),
      .carry        (real_carry)
    );

    ce_multiplier #(.WIDTH(32)) u_multiplier_2 (
      .multiplicand (difference[31:0]),
      .digits       (difference_digits),
      .sum          (imaginary_sum),
      .carry        (imaginary_carry)
    );

    always_ff @(posedge pipeline_clk) begin
      product_sum[0] <= shared_sum;
      product_carry[0] <= shared_carry;
      product_sum[1] <= real_sum;
      product_carry[1] <= real_carry;
      product_sum[2] <= imaginary_sum;
      product_carry[2] <= imaginary_carry;
    end

    assign rotation_sum[0] = product_sum[0];
    assign rotation_carry[0] = product_carry[0];
    assign rotation_sum[1] = product_sum[1];
    assign rotation_carry[1] = product_carry[1];
    assign rotation_sum[2] = product_sum[0];
    assign rotation_carry[2] = product_carry[0];
    assign rotation_sum[3] = product_sum[2];
    assign rotation_carry[3] = product_carry[2];
  end else begin : g_four_multipliers
    // real = D.I * C + D.Q * -N, imaginary = D.I * N + D.Q * C
    logic [23:0] cosine_digits;
    logic [23:0] minus_sine_digits;
    logic [23:0] sine_digits;
    logic [45:0] multiplier_sum [4];
    logic [45:0] multiplier_carry [4];
    logic [45:0] product_sum [4];
    logic [45:0] product_carry [4];

    assign stall_next = 1'b0;
    assign stall = 1'b0;

    always_ff @(posedge twiddle_clk) begin
      cosine_digits <= booth_digits(cosine);
      minus_sine_digits <= booth_digits(minus_sine);
      sine_digits <= booth_digits(sine);
    end

    ce_multiplier #(.WIDTH(32), .OFFSET(ROUNDING)) u_multiplier_0 (
      .multiplicand (difference[31:0]),
      .digits       (cosine_digits),
      .sum          (multiplier_sum[0]),
      .carry        (multiplier_carry[0])
    );

    ce_multiplier #(.WIDTH(32)) u_multiplier_1 (
      .multiplicand (difference[63:32]),
      .digits       (sine_digits),
      .sum          (multiplier_sum[1]),
      .carry        (multiplier_carry[1])
    );

    ce_multiplier #(.WIDTH(32), .OFFSET(ROUNDING)) u_multiplier_2 (
      .multiplicand (difference[31:0]),
      .digits       (minus_sine_digits),
      .sum          (multiplier_sum[2]),
      .carry        (multiplier_carry[2])
    );

    ce_multiplier #(.WIDTH(32)) u_multiplier_3 (
      .multiplicand (difference[63:32]),
      .digits       (cosine_digits),
      .sum          (multiplier_sum[3]),
      .carry        (multiplier_carry[3])
    );

    for (genvar k = 0; k < 4; k++) begin : g_product
      always_ff @(posedge pipeline_clk) begin
        product_sum[k] <= multiplier_sum[k];
        product_carry[k] <= multiplier_carry[k];
      end

      assign rotation_sum[k] = product_sum[k];
      assign rotation_carry[k] = product_carry[k];
    end
  end

  // Rotated difference (cycle 7), registered ahead of the write-data select
  logic [63:0] rotated_next;

  ce_product_adder u_real_adder (
    .first_sum    (rotation_sum[0]),
    .first_carry  (rotation_carry[0]),
    .second_sum   (rotation_sum[1]),
    .second_carry (rotation_carry[1]),
    .result       (rotated_next[31:0])
  );

  ce_product_adder u_imaginary_adder (
    .first_sum    (rotation_sum[2]),
    .first_carry  (rotation_carry[2]),
    .second_sum   (rotation_sum[3]),
    .second_carry (rotation_carry[3]),
    .result       (rotated_next[63:32])
  );

  always_ff @(posedge pipeline_clk) begin
    rotated <= rotated_next;
  end

endmodule
