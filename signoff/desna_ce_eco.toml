include = "signoff/desna_ce.limits.toml"
design = "designs/desna_ce_eco.json"
# aclk is clk divided by two outside the block, rising edges aligned (Desna-CE specification, Clocks, resets and modes)
related_clocks = [["clk", "aclk"]]

# Release 1.2: DROP_CAUSE as an ECO on release 1.1's routed top. The patched sources are a copy in
# build/eco/src (make eco-source), their synthesis is build/eco/1_synth.v, and the ECO stage writes
# build/desna_ce_eco.
[files]
synth = "build/eco/1_synth.v"
odb = "build/desna_ce_eco/final.odb"
gds = "build/desna_ce_eco/final.gds"

# The ECO starts from release 1.1's final top database. The 46 gates that the patch leaves without a load
# are removed (the old read multiplexer bits 0 to 2 and the response decodes, with their hold buffers and
# repeaters; make eco-desna_ce lists them in build/desna_ce_eco/reports/eco_changes.txt), and the five new
# flops join the clock leaves of the registers beside them (drop_count in the channel, the DROPS counter in
# the north band).
[frozen]
start = "build/desna_ce/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_regs/_1355_", "u_regs/_1356_", "u_regs/_1357_", "u_regs/_1358_", "u_regs/_1359_", "u_regs/_1360_",
    "u_regs/_1361_", "u_regs/_1362_", "u_regs/_1363_", "u_regs/_1364_", "u_regs/_1365_", "u_regs/_1366_",
    "u_regs/_1367_", "u_regs/_1368_", "u_regs/_1370_", "u_regs/_1371_", "u_regs/_1372_", "u_regs/_1373_",
    "u_regs/_1374_", "u_regs/_1375_", "u_regs/_1376_", "u_regs/_1377_", "u_regs/_1378_", "u_regs/_1379_",
    "u_regs/_1383_", "u_regs/_1384_", "u_regs/_1385_", "u_regs/_1386_", "u_regs/_1387_", "u_regs/_1388_",
    "u_regs/_1632_", "u_regs/_1633_", "u_regs/_1635_", "u_regs/_1636_", "u_regs/_1637_", "u_regs/_1639_",
    "u_regs/hold2920", "u_regs/hold2933", "u_regs/hold7448", "u_regs/hold7586", "u_regs/hold7587",
    "u_regs/u_saturations/_099_", "u_regs/wire2662", "u_regs/wire2663", "u_regs/wire2664", "u_regs/wire2665",
    "u_combiner/drop_cause*", "u_regs/drop_causes*",
]
reason = "dead gates of the replaced cones are removed, and the new DROP_CAUSE flops are added to existing clock leaves"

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

# Row parity faults forced into the partitions, which no port can cause (Desna-CE verification, Parity faults)
[[extra_bench]]
top = "parity_faults_tb"
files = ["build/eco/src/tests/bench/parity_faults_tb.sv"]
plusargs = ["+case=parity_faults"]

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

# The memories sit inside the partitions, whose own sign-off measures 83.1 mW each (the second ECO round of
# the run with the reset entry, with the memories at 3 mW for a 1R1W and 2.5 mW for a single-port macro)
[power]
macro_mw.ce_chain = 83.1

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a DLLx1 lockup latch that holds its last bit for half a cycle"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so bit 0 of every response is 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "registers are whole 32-bit words at word addresses, and none has a bit above 22 (Desna-CE interface, Registers)"

# The ECO's own target: no cell of release 1.1 moves. The cells added, removed and resized and the nets
# rerouted are the [frozen] check's figures, recorded with the run.
[[goal]]
figure = "cells_moved"
max = 0
