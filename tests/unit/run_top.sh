#!/usr/bin/env bash
# Unit test of the top's own units, with behavioural partitions in place of ce_chain
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL:-$root/rtl}
work=${WORK:-$root/build/top}
mkdir -p "$work"

# The stand-in takes the place of rtl/ce_chain.sv, so it is written to the build
# folder and never sits beside the real partition.
cat > "$work/ce_chain.sv" <<'EOF'
// Behavioural stand-in for ce_chain in the top's unit testbench. The testbench
// drives commands on smp_data: [0] begin, [1] ready, [2] error, [3] saturated row,
// [4] invert the parity of the next packet, [5] hold rows, [6] hold busy,
// [7] next packet has 64 rows, [47:16] noise level of the next packet.
module ce_chain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [47:0]  smp_data,
  input  logic         smp_valid,
  output logic [127:0] row_data,
  output logic         row_parity,
  output logic         row_valid,
  input  logic         row_ready,
  output logic         nf_begin,
  output logic         nf_ready,
  output logic         nf_error,
  output logic         nf_idle,
  output logic [31:0]  nf_level,
  output logic         nf_level_valid,
  input  logic         nf_start,
  input  logic         nf_abort,
  input  logic [31:0]  nf_threshold,
  input  logic         nf_threshold_valid,
  input  logic [4:0]   cfg_row_shift,
  input  logic [6:0]   cfg_noise_first,
  input  logic [6:0]   cfg_noise_last,
  output logic         sts_saturated
);

  localparam int COVER_CYCLES = 10;

  typedef enum logic [1:0] {IDLE, COVER, WAIT_THRESHOLD, ROWS} state_t;

  state_t      state;
  logic        parity;
  logic        invert;
  logic        short_packet;
  logic        hold_rows;
  logic        hold_busy;
  logic [31:0] level;
  logic [7:0]  timer;
  logic [6:0]  bin;

  // Observed by the testbench
  int          starts;
  int          aborts;
  int          bad_commands;
  logic [4:0]  copied_row_shift;
  logic [6:0]  copied_noise_first;
  logic [6:0]  copied_noise_last;
  logic [31:0] threshold_seen;

  assign scan_out = 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nf_begin <= 1'b0;
      nf_ready <= 1'b0;
      nf_error <= 1'b0;
      sts_saturated <= 1'b0;
      hold_rows <= 1'b0;
      hold_busy <= 1'b0;
    end else begin
      nf_begin <= smp_data[0];
      nf_ready <= smp_data[1];
      nf_error <= smp_data[2];
      sts_saturated <= smp_data[3];
      hold_rows <= smp_data[5];
      hold_busy <= smp_data[6];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      parity <= 1'b0;
      nf_level_valid <= 1'b0;
    end else begin
      nf_level_valid <= 1'b0;
      if (nf_start && state != IDLE) begin
        bad_commands <= bad_commands + 1;
      end
      if (nf_abort) begin
        aborts <= aborts + 1;
        state <= IDLE;
      end else if (nf_start) begin
        starts <= starts + 1;
        state <= COVER;
        parity <= ~parity;
        invert <= smp_data[4];
        short_packet <= smp_data[7];
        level <= smp_data[47:16];
        timer <= 8'(COVER_CYCLES);
        copied_row_shift <= cfg_row_shift;
        copied_noise_first <= cfg_noise_first;
        copied_noise_last <= cfg_noise_last;
      end else begin
        case (state)
          COVER: begin
            timer <= timer - 8'd1;
            if (timer == 8'd1) begin
              nf_level_valid <= 1'b1;
              nf_level <= level;
              state <= WAIT_THRESHOLD;
            end
          end
          WAIT_THRESHOLD: begin
            if (nf_threshold_valid) begin
              threshold_seen <= nf_threshold;
              bin <= 7'd0;
              state <= ROWS;
            end
          end
          ROWS: begin
            if (row_valid && row_ready) begin
              bin <= bin + 7'd1;
              if (bin == (short_packet ? 7'd63 : 7'd127)) begin
                state <= IDLE;
              end
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  initial begin
    starts = 0;
    aborts = 0;
    bad_commands = 0;
  end

  assign nf_idle = state == IDLE && !hold_busy;
  assign row_valid = state == ROWS && !hold_rows;
  assign row_parity = parity ^ invert;

  for (genvar stream = 0; stream < 4; stream++) begin : g_stream
    assign row_data[32 * stream +: 32] = {level[15:0], 5'd0, 2'(stream), 2'd0, bin};
  end

endmodule
EOF

sources=(
  "$root/tb/models/ICGx1_ASAP7_75t_L.v"
  "$rtl/clock_gate.sv"
  "$rtl/reset_sync.sv"
  "$rtl/ce_event_counter.sv"
  "$rtl/ce_axi_regs.sv"
  "$rtl/ce_noise_combiner.sv"
  "$rtl/ce_row_fifo.sv"
  "$rtl/ce_merge.sv"
  "$rtl/ce_symbol_pipe.sv"
  "$rtl/desna_ce.sv"
  "$work/ce_chain.sv"
  "$root/tests/unit/desna_ce_top_tb.sv"
)

verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module desna_ce_top_tb -Mdir "$work/obj" -o desna_ce_top_tb "${sources[@]}" > "$work/build.log"

"$work/obj/desna_ce_top_tb" | tee "$work/desna_ce_top_tb.log"
grep -q "^TEST PASSED" "$work/desna_ce_top_tb.log"
