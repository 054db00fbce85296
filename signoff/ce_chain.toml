include = "signoff/ce_chain.limits.toml"
design = "designs/ce_chain.json"

[files]
synth = "build/ce_chain/1_synth.v"
odb = "build/ce_chain/final.odb"
gds = "build/ce_chain/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ce_chain_func.sdc", "constraints/ce_chain_budgets.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ce_chain_shift.sdc", "constraints/ce_chain_budgets.sdc", "constraints/ce_chain_shift_budgets.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[retimed]]
registers = ["u_sequencer.state*"]
reason = "synthesis re-encodes the sequencer's state machine, so its flops carry new names (_563_ and _564_ in final_4)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a DLLx1 lockup latch that holds its last bit for half a cycle"

[power]
macro_mw.fakeram7_128x64 = 2.5
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 3.0

# Partition budgets, derived from the top's floorplan in doc/floorplan.rst
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["smp_*", "nf_start", "nf_abort", "nf_threshold*", "cfg_*", "row_ready", "scan_en"]
input_ns = [0.0, 0.48]

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["row_*", "nf_begin", "nf_ready", "nf_error", "nf_idle", "nf_level*", "sts_saturated"]
output_ns = [0.0, 0.5]

