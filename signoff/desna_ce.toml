include = "signoff/desna_ce.limits.toml"
design = "designs/desna_ce.json"

[files]
synth = "build/desna_ce/1_synth.v"
odb = "build/desna_ce/final.odb"
gds = "build/desna_ce/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/desna_ce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/desna_ce_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "ce_chain"
lef = "build/ce_chain/views/ce_chain.lef"
gds = "build/ce_chain/final.gds"
lib = { slow = "build/ce_chain/views/ce_chain_slow.lib", fast = "build/ce_chain/views/ce_chain_fast.lib", typical = "build/ce_chain/views/ce_chain_typical.lib" }

# Ports that the specification gives no budget (resets, scan, test mode)
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "each reset port passes two flops of its own clock before any register uses it"

[power]
macro_mw.fakeram7_128x64 = 2.5
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 3.0
