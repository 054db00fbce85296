// Packet control and noise-floor combiner. Fields are grouped into packets by their
// start: an nf_begin opens a new arriving packet when none was opened within the
// last 8 cycles, or when its chain already has a field in the packet opened last,
// and every field joins the packet opened most recently. Two arriving
// packets may overlap, the last cycles of one field and the start of the next, so
// each carries one of two arrival numbers with its own ready window and its own
// failed flag. For each chain we remember the number of its current field, whether
// that field is still being received, and which packet its ready report belongs
// to: the arriving one while its 8-cycle ready window is open, then the waiting
// one, then the running one. Errors are charged to that packet, so running, waiting
// and arriving packets can overlap and each drop is counted once. After a start,
// the four noise levels are averaged, scaled by the packet's factor and returned as
// one threshold.
module ce_noise_combiner (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   nf_begin,
  input  logic [3:0]   nf_ready,
  input  logic [3:0]   nf_error,
  input  logic [3:0]   nf_idle,
  input  logic [119:0] nf_level,
  input  logic [3:0]   nf_level_valid,
  output logic         nf_start,
  output logic         nf_abort,
  output logic [31:0]  nf_threshold,
  output logic         nf_threshold_valid,

  input  logic [15:0]  noise_factor,
  output logic         packet_running,
  output logic         packet_waiting,
  output logic [1:0]   drop_count,
  output logic [2:0]   drop_cause
);

  localparam logic [1:0] REPORT_NONE = 2'd0;
  localparam logic [1:0] REPORT_WINDOW = 2'd1;
  localparam logic [1:0] REPORT_WAITING = 2'd2;
  localparam logic [1:0] REPORT_RUNNING = 2'd3;

  // Ready reports up to 8 cycles after the first one complete a packet, and fields
  // begun up to 8 cycles after its opening may join it.
  localparam logic [3:0] WINDOW_LAST = 4'd8;

  // A waiting packet must be started by the 15th cycle after the registered
  // nf_begin, so that nf_start reaches the partitions at most 16 cycles after it.
  localparam logic [3:0] DEADLINE_LAST = 4'd15;

  // Registered partition outputs
  logic [3:0]  begin_q;
  logic [3:0]  ready_q;
  logic [3:0]  error_q;
  logic [3:0]  idle_q;
  logic [3:0]  level_valid_q;
  logic [29:0] level_q [4];

  // Packet state
  logic [3:0]  receiving;
  logic [3:0]  field_number;
  logic [1:0]  report [4];
  logic        begin_open;
  logic [3:0]  begin_age;
  logic [3:0]  span_member;
  logic        arrival_number;
  logic [1:0]  window_open;
  logic [3:0]  window_age [2];
  logic [1:0]  arrival_failed;
  logic        waiting;
  logic        deadline_active;
  logic [3:0]  deadline_age;
  logic        running;
  logic        busy_seen;

  logic        open_arrival;
  logic        begin_number;
  logic [3:0]  in_window;
  logic [3:0]  in_waiting;
  logic [3:0]  in_running;
  logic [3:0]  ready_live;
  logic [3:0]  of_number [2];
  logic [1:0]  reopened;
  logic [1:0]  orphaned;
  logic [1:0]  arriving_error;
  logic        waiting_error;
  logic        running_error;
  logic [1:0]  window_complete;
  logic [1:0]  window_expired;
  logic [1:0]  window_close;
  logic [1:0]  arrival_left;
  logic [1:0]  arrival_drop;
  logic        arriving_drop;
  logic [1:0]  now_waiting;
  logic        deadline_expired;
  logic        waiting_drop;
  logic        partitions_idle;
  logic        running_done;
  logic        start_now;
  logic        abort_now;

  // Threshold pipeline
  logic [15:0] factor_copy;
  logic [47:0] level_row [2];
  logic [47:0] level_sum;
  logic        sum_valid;
  logic [31:0] mean;
  logic [47:0] row0 [16];
  logic [47:0] row1 [11];
  logic [47:0] row2 [8];
  logic [47:0] row3 [6];
  logic [47:0] row4 [4];
  logic [47:0] row5 [3];
  logic [47:0] product_row [2];
  logic [47:0] product_sum;
  logic [47:0] product_carry;
  logic        product_valid;
  logic [47:0] product;

  // Input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      begin_q <= 4'd0;
      ready_q <= 4'd0;
      error_q <= 4'd0;
      idle_q <= 4'd0;
      level_valid_q <= 4'd0;
    end else begin
      begin_q <= nf_begin;
      ready_q <= nf_ready;
      error_q <= nf_error;
      idle_q <= nf_idle;
      level_valid_q <= nf_level_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int chain = 0; chain < 4; chain++) begin
      level_q[chain] <= nf_level[30 * chain +: 30];
    end
  end

  // Grouping by start: the arrival number of the fields that begin in this cycle.
  // A packet has at most one field per chain, so a chain that begins again within
  // the span opens the next packet, which every field begun in that cycle joins.
  assign open_arrival = (|begin_q) & (~begin_open | (|(begin_q & span_member)));
  assign begin_number = open_arrival ? ~arrival_number : arrival_number;

  // Owner of each chain's report. A ready report counts only for a field that is
  // still being received, not for one whose packet has already gone.
  always_comb begin
    for (int chain = 0; chain < 4; chain++) begin
      in_window[chain] = report[chain] == REPORT_WINDOW;
      in_waiting[chain] = report[chain] == REPORT_WAITING;
      in_running[chain] = report[chain] == REPORT_RUNNING;
    end
  end

  assign ready_live = ready_q & receiving;
  assign of_number[0] = ~field_number;
  assign of_number[1] = field_number;

  assign waiting_error = |(error_q & in_waiting);
  assign running_error = |(error_q & in_running);

  // Arriving packets, one for each arrival number. An arrival number is opened
  // again only once the packet that last had it can no longer complete: some chain
  // has begun two newer fields since. If that packet still has a field, it is
  // dropped then, unless it has already failed.
  for (genvar number = 0; number < 2; number++) begin : g_arrival
    logic [3:0] window_members;
    logic [3:0] members;

    assign window_members = in_window & of_number[number];
    assign members = (receiving | in_window) & of_number[number];
    assign reopened[number] = open_arrival & (begin_number == 1'(number));
    assign arriving_error[number] = |(error_q & members);
    assign window_complete[number] = &(window_members | (ready_live & of_number[number]));
    assign window_expired[number] = window_open[number] && window_age[number] == WINDOW_LAST
                                    && !window_complete[number];
    assign window_close[number] = window_complete[number] | window_expired[number];
    assign orphaned[number] = reopened[number] & ~window_complete[number];
    assign arrival_left[number] = orphaned[number] & (|members);
    assign arrival_drop[number] = (arriving_error[number] | window_expired[number] | arrival_left[number])
                                  & ~arrival_failed[number];
    assign now_waiting[number] = window_complete[number] & ~arriving_error[number] & ~arrival_failed[number];
  end

  assign arriving_drop = |arrival_drop;

  // Waiting and running packets
  assign deadline_expired = deadline_active && deadline_age == DEADLINE_LAST;
  assign waiting_drop = waiting & (waiting_error | deadline_expired);
  assign partitions_idle = &idle_q;

  // The idle flags lag a start by a few cycles, so a running packet only ends
  // once the partitions have been seen busy.
  assign running_done = running & busy_seen & partitions_idle;
  assign start_now = waiting & ~waiting_drop & partitions_idle;
  assign abort_now = running_error & ~running_done;

  // Per-chain tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving <= 4'd0;
      field_number <= 4'd0;
      for (int chain = 0; chain < 4; chain++) begin
        report[chain] <= REPORT_NONE;
      end
    end else begin
      for (int chain = 0; chain < 4; chain++) begin
        if (begin_q[chain]) begin
          receiving[chain] <= 1'b1;
          field_number[chain] <= begin_number;
          report[chain] <= REPORT_NONE;
        end else if (orphaned[field_number[chain]] && (receiving[chain] || in_window[chain])) begin
          // The field's packet has gone: its later reports and errors count for nothing.
          receiving[chain] <= 1'b0;
          if (in_window[chain]) begin
            report[chain] <= REPORT_NONE;
          end
        end else if (ready_live[chain]) begin
          receiving[chain] <= 1'b0;
          if (!window_close[field_number[chain]]) begin
            report[chain] <= REPORT_WINDOW;
          end else if (now_waiting[field_number[chain]]) begin
            report[chain] <= REPORT_WAITING;
          end else begin
            report[chain] <= REPORT_NONE;
          end
        end else begin
          if (error_q[chain]) begin
            receiving[chain] <= 1'b0;
          end
          case (report[chain])
            REPORT_WINDOW: begin
              if (window_close[field_number[chain]]) begin
                report[chain] <= now_waiting[field_number[chain]] ? REPORT_WAITING : REPORT_NONE;
              end
            end
            REPORT_WAITING: begin
              if (waiting_drop) begin
                report[chain] <= REPORT_NONE;
              end else if (start_now) begin
                report[chain] <= REPORT_RUNNING;
              end
            end
            REPORT_RUNNING: begin
              if (abort_now || running_done) begin
                report[chain] <= REPORT_NONE;
              end
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // Arriving packets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      begin_open <= 1'b0;
      arrival_number <= 1'b0;
      span_member <= 4'd0;
      window_open <= 2'd0;
      arrival_failed <= 2'd0;
    end else begin
      if (open_arrival) begin
        begin_open <= 1'b1;
        arrival_number <= begin_number;
        span_member <= begin_q;
      end else begin
        span_member <= span_member | begin_q;
        if (begin_age == WINDOW_LAST) begin
          begin_open <= 1'b0;
        end
      end
      for (int number = 0; number < 2; number++) begin
        if (window_close[number] || reopened[number]) begin
          window_open[number] <= 1'b0;
        end else if (|(ready_live & of_number[number])) begin
          window_open[number] <= 1'b1;
        end
        if (reopened[number]) begin
          arrival_failed[number] <= 1'b0;
        end else if (arrival_drop[number]) begin
          arrival_failed[number] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!begin_open || open_arrival) begin
      begin_age <= 4'd1;
    end else begin
      begin_age <= begin_age + 4'd1;
    end
    for (int number = 0; number < 2; number++) begin
      if (!window_open[number]) begin
        window_age[number] <= 4'd1;
      end else begin
        window_age[number] <= window_age[number] + 4'd1;
      end
    end
  end

  // Waiting packet and its deadline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      deadline_active <= 1'b0;
    end else begin
      if (|now_waiting) begin
        waiting <= 1'b1;
      end else if (start_now || waiting_drop) begin
        waiting <= 1'b0;
      end
      if (start_now || waiting_drop || !waiting) begin
        deadline_active <= 1'b0;
      end else if (|begin_q) begin
        deadline_active <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!deadline_active) begin
      deadline_age <= 4'd1;
    end else begin
      deadline_age <= deadline_age + 4'd1;
    end
  end

  // Running packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      busy_seen <= 1'b0;
    end else if (start_now) begin
      running <= 1'b1;
      busy_seen <= 1'b0;
    end else if (running_done) begin
      running <= 1'b0;
    end else if (running && !partitions_idle) begin
      busy_seen <= 1'b1;
    end
  end

  // Commands, drop count and drop causes. At most three packets are dropped in one
  // cycle: the two arriving ones and either the waiting or the running one, since a
  // running packet's errors come only before its chains begin the field that a
  // waiting packet needs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nf_start <= 1'b0;
      nf_abort <= 1'b0;
      drop_count <= 2'd0;
      drop_cause <= 3'd0;
    end else begin
      nf_start <= start_now;
      nf_abort <= abort_now;
      drop_count <= 2'(arrival_drop[0]) + 2'(arrival_drop[1]) + 2'(waiting_drop) + 2'(abort_now);
      drop_cause <= {abort_now, waiting_drop, arriving_drop};
    end
  end

  // The partitions copy cfg_* while nf_start is high, a cycle after start_now, and
  // cfg_* lag the registers by one cycle too. Copying the factor at start_now so
  // takes all settings of a packet from the same cycle.
  always_ff @(posedge clk) begin
    if (start_now) begin
      factor_copy <= noise_factor;
    end
  end

  // The adders below are written out as carry-save layers and a prefix adder, so
  // that each stage fits a cycle whatever structures synthesis would pick for
  // plain + and * (its default carry chains needed about 24 gate levels).
  function automatic logic [95:0] carry_save(input logic [47:0] first, input logic [47:0] second,
                                              input logic [47:0] third);
    logic [47:0] sum;
    logic [47:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    carry_save = {carry, sum};
  endfunction

  function automatic logic [47:0] prefix_add(input logic [47:0] first, input logic [47:0] second);
    logic [47:0] generate_bits;
    logic [47:0] propagate_bits;
    generate_bits = first & second;
    propagate_bits = first ^ second;
    for (int span = 1; span < 48; span = span * 2) begin
      for (int position = 47; position >= span; position--) begin
        generate_bits[position] = generate_bits[position] | (propagate_bits[position] & generate_bits[position - span]);
        propagate_bits[position] = propagate_bits[position] & propagate_bits[position - span];
      end
    end
    prefix_add = first ^ second ^ {generate_bits[46:0], 1'b0};
  endfunction

  // Mean of the four levels
  always_comb begin
    logic [47:0] first_sum;
    logic [47:0] first_carry;
    {first_carry, first_sum} = carry_save(48'(level_q[0]), 48'(level_q[1]), 48'(level_q[2]));
    {level_row[1], level_row[0]} = carry_save(first_sum, first_carry, 48'(level_q[3]));
  end

  assign level_sum = prefix_add(level_row[0], level_row[1]);

  always_ff @(posedge clk) begin
    mean <= level_sum[33:2];
  end

  // Partial products of the mean and the factor
  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      row0[bit_index] = factor_copy[bit_index] ? 48'(mean) << bit_index : 48'd0;
    end
  end

  // Carry-save tree, 16 rows down to 2
  always_comb begin
    for (int group = 0; group < 5; group++) begin
      {row1[2 * group + 1], row1[2 * group]} = carry_save(row0[3 * group], row0[3 * group + 1], row0[3 * group + 2]);
    end
    row1[10] = row0[15];

    for (int group = 0; group < 3; group++) begin
      {row2[2 * group + 1], row2[2 * group]} = carry_save(row1[3 * group], row1[3 * group + 1], row1[3 * group + 2]);
    end
    row2[6] = row1[9];
    row2[7] = row1[10];

    for (int group = 0; group < 2; group++) begin
      {row3[2 * group + 1], row3[2 * group]} = carry_save(row2[3 * group], row2[3 * group + 1], row2[3 * group + 2]);
    end
    row3[4] = row2[6];
    row3[5] = row2[7];

    for (int group = 0; group < 2; group++) begin
      {row4[2 * group + 1], row4[2 * group]} = carry_save(row3[3 * group], row3[3 * group + 1], row3[3 * group + 2]);
    end

    {row5[1], row5[0]} = carry_save(row4[0], row4[1], row4[2]);
    row5[2] = row4[3];

    {product_row[1], product_row[0]} = carry_save(row5[0], row5[1], row5[2]);
  end

  always_ff @(posedge clk) begin
    product_sum <= product_row[0];
    product_carry <= product_row[1];
  end

  // Carries out of bit 47 are dropped, which is exact because the product is below 2**48.
  assign product = prefix_add(product_sum, product_carry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nf_threshold <= 32'd0;
    end else if (product_valid) begin
      nf_threshold <= (|product[47:40]) ? 32'hFFFF_FFFF : product[39:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      product_valid <= 1'b0;
      nf_threshold_valid <= 1'b0;
    end else begin
      sum_valid <= &level_valid_q;
      product_valid <= sum_valid;
      nf_threshold_valid <= product_valid;
    end
  end

  assign packet_running = running;
  assign packet_waiting = waiting;

endmodule
