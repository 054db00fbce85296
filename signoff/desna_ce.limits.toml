# desna_ce: the assembled channel estimator, four ce_chain partitions around a spine

kind = "block"
kit = "asap7"
cells = 22000                     # twice the top's own 11,000-cell estimate

[limits]
ir_drop_pct = 2.0                 # this level's share of the 3% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.85227               # 1,173.33 MHz
uncertainty_ns = [0.008, 0.025]

# AXI clock, the core clock divided by two
[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.70454               # 586.67 MHz
uncertainty_ns = [0.008, 0.025]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                  # 100 MHz
uncertainty_ns = [0.008, 0.025]

# chain samples
[[timing.port]]
name = ["chain*"]
modes = ["func"]
input_ns = [0.0, 0.400]

# equalizer symbol bus
[[timing.port]]
name = ["sym_in_*"]
modes = ["func"]
input_ns = [0.0, 0.340]

[[timing.port]]
name = ["sym_out_*"]
modes = ["func"]
output_ns = [0.0, 0.380]

# bin matrices
[[timing.port]]
name = ["mat_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# AXI4-Lite
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

# die outline: four partitions at 54% (at most 18,850 um2 each), channels of at most 12 um, the bands
# (307.464 x 324.0 um with partitions of 19,235 um2)
[[goal]]
figure = "die_area_um2"
max = 97900

# throughput: cycles from a packet's last field sample to its last bin matrix
[[goal]]
figure = "bench_matrix_cycles"
max = 2400

# symbol bus latency in cycles
[[goal]]
figure = "bench_symbol_latency_cycles"
min = 2
max = 2
