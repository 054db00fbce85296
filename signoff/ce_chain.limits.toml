# ce_chain: the receive-chain partition of Desna-CE, placed four times

kind = "block"
kit = "asap7"
cells = 52000                     # twice the 26,000-cell estimate

[limits]
ir_drop_pct = 1.0                 # this level's share of the 3% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.85227               # 1,173.33 MHz
uncertainty_ns = [0.008, 0.025]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                  # 100 MHz
uncertainty_ns = [0.008, 0.025]

# outline at 54% utilization as routed, within one point: eco_6 fills 9,376 um2 of its 18,055 um2 core
# (51.9%), and the core keeps its 136.08 um height
[[goal]]
figure = "die_area_um2"
max = 18850
