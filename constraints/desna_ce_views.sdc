# desna_ce timing model (ps)

# The clocks alone. The integrator drives the ports, loads them, and times them with its own
# uncertainty and derates, so none of that is repeated in the model. Output load comes from the
# tables' axis. The arcs do not follow the input slews, which scripts/handoff_model.tcl sets.
create_clock -name clk -period 852.27 [get_ports clk]
create_clock -name aclk -period 1704.54 [get_ports aclk]
