# desna_ce flow constraints (ps, fF), scan_en and test_mode left free
source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 852.27 [get_ports clk]

# AXI clock: clk divided by two outside, rising edges aligned. The period is exactly twice clk's, so
# every path between the two clocks is timed over one clk cycle.
create_clock -name aclk -period 1704.54 [get_ports aclk]

# aclk comes from a divide-by-two flop outside the block, so it reaches its pin later than clk by the
# flop's clock-to-output: 103 ps at SS and 52 ps at FF for a DFFHQNx1 with 8 fF of load. The block is
# closed for any offset from 0 to 105 ps, which sets the hold of the paths from clk to aclk.
set_clock_latency -source -early 0 [get_clocks aclk]
set_clock_latency -source -late 105 [get_clocks aclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# A BUFx4 drives every input, clocks included, and every output sees 4 fF of pin and wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set core [at_mean_arrival clk]
set axi [at_mean_arrival aclk]

# receive chains
set chains [get_ports {chain*_data[*] chain*_valid}]
set_input_delay {*}$core -max 400 $chains
set_input_delay {*}$core -min 0 $chains

# symbol bus
set_input_delay {*}$core -max 340 [get_ports {sym_in_data[*] sym_in_valid}]
set_input_delay {*}$core -min 0 [get_ports {sym_in_data[*] sym_in_valid}]
set_output_delay {*}$core -max 380 [get_ports {sym_out_data[*] sym_out_valid}]
set_output_delay {*}$core -min 0 [get_ports {sym_out_data[*] sym_out_valid}]

# bin matrices
set matrices [get_ports {mat_data[*] mat_bin[*] mat_valid}]
set_input_delay {*}$core -max 300 [get_ports mat_ready]
set_input_delay {*}$core -min 0 [get_ports mat_ready]
set_output_delay {*}$core -max 300 $matrices
set_output_delay {*}$core -min 0 $matrices

# AXI4-Lite
set requests [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set responses [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi -max 850 $requests
set_input_delay {*}$axi -min 0 $requests
set_output_delay {*}$axi -max 850 $responses
set_output_delay {*}$axi -min 0 $responses

# test ports
set test [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max 400 $test
set_input_delay {*}$core -min 0 $test
# The last lockup latch of each chain opens on the falling edge, so scan_out has a short budget.
set_output_delay {*}$core -max 250 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Both resets are asynchronous and reach only their synchronizers' first stages. Bound each to one
# cycle of its own clock and leave out hold, which a synchronizer does not need.
set_max_delay 852.27 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 1704.54 -ignore_clock_latency -from [get_ports aresetn]
# Hold is not checked on the asynchronous resets, see the bound above.
set_false_path -hold -from [get_ports {rst_n aresetn}]
