include = "signoff/desna_ce.limits.toml"
design = "designs/desna_ce.json"
# aclk is clk divided by two outside the block, rising edges aligned (Desna-CE specification, Clocks, resets and modes)
related_clocks = [["clk", "aclk"]]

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

# Row parity faults forced into the partitions, which no port can cause (Desna-CE verification, Parity faults)
[[extra_bench]]
top = "parity_faults_tb"
files = ["tests/bench/parity_faults_tb.sv"]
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

# The memories sit inside the partitions, whose own sign-off measures 83.42 mW each (the routed partition of
# make_signoff_f7393c6, with the memories at 3 mW for a 1R1W and 2.5 mW for a single-port macro)
[power]
macro_mw.ce_chain = 83.42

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
