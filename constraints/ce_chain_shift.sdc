# ce_chain scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# shift clock, 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so they carry twice the derate of the cells.
set memories [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# A BUFx4 of the top drives every input, clk included, and every output sees 4 fF of pin and wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# The tester holds scan_en high for the whole shift. The constant goes on the SE pin of every scan flop
# (a cell with an SI pin) and not on scan_en, which also reaches the clock gates' SE pins: OpenSTA
# disables an ICG's CLK to GCLK arc when SE is a constant, and the flops behind it would have no clock.
# The gates' SE stays free, so they pass the clock and scan_en is timed into them.
set scan_flops [get_cells -quiet -of_objects [get_pins -quiet -hierarchical -filter "lib_pin_name == SI" *]]
# A netlist from before scan insertion (the synthesized one of an early run) has no scan flop to hold.
if {[llength $scan_flops]} {
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

set outside [at_mean_arrival clk]

# samples from the die edge
set samples [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$outside -max 480 $samples
set_input_delay {*}$outside -min 0 $samples

# reset from the top's synchronizer
set_input_delay {*}$outside -max 450 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# packet control, threshold and configuration from the spine
set control [get_ports {nf_start nf_abort nf_threshold[*] nf_threshold_valid cfg_row_shift[*] cfg_noise_first[*] cfg_noise_last[*] row_ready}]
set_input_delay {*}$outside -max 480 $control
set_input_delay {*}$outside -min 0 $control

# test inputs
set test [get_ports scan_en]
set_input_delay {*}$outside -max 480 $test
set_input_delay {*}$outside -min 0 $test

# scan chains: the chain ahead ends in a lockup latch that opens on the falling edge
set_input_delay {*}$outside -max 600 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# rows, field reports and status to the spine
set results [get_ports {row_data[*] row_parity row_valid nf_begin nf_ready nf_error nf_idle nf_level[*] nf_level_valid sts_saturated}]
set_output_delay {*}$outside -max 500 $results
set_output_delay {*}$outside -min 0 $results
