include = "signoff/ce_chain.limits.toml"
design = "designs/ce_chain.json"

[files]
synth = "build/ce_chain/1_synth.v"
odb = "build/ce_chain/final.odb"
gds = "build/ce_chain/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ce_chain_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ce_chain_shift.sdc"]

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

[power]
macro_mw.fakeram7_128x64 = 2.5
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 3.0
