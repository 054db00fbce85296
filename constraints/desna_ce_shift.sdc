# desna_ce scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# The tester shifts both clocks at 100 MHz with aligned edges.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name aclk -period 10000 [get_ports aclk]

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

# The tester holds scan_en high for the whole shift. The constant goes on the SE pin of every scan flop
# (a cell with an SI pin) and not on scan_en, which also reaches the clock gates' SE pins: OpenSTA
# disables an ICG's CLK to GCLK arc when SE is a constant, and the flops behind it would have no clock.
# The gates' SE stays free, so they pass the clock and scan_en is timed into them. Read on the flat
# block, the search reaches the partitions' scan flops under u_chain0 to u_chain3 as well.
set scan_flops [get_cells -quiet -of_objects [get_pins -quiet -hierarchical -filter "lib_pin_name == SI" *]]
# A netlist from before scan insertion (the synthesized one of an early run) has no scan flop to hold.
if {[llength $scan_flops]} {
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}
# The test mode stays on while shifting, so the reset ports drive the resets directly.
set_case_analysis 1 [get_ports test_mode]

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

# Both resets are asynchronous. In the test mode they bypass the synchronizers and reach every
# register directly, so bound them to one shift cycle and leave out hold.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
# Hold is not checked on the asynchronous resets, see the bound above.
set_false_path -hold -from [get_ports {rst_n aresetn}]
