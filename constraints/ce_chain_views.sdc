# ce_chain timing views (ps)

# The clock alone. The top drives the ports, times them with its own uncertainty and derates the
# partition's arcs as one cell, so none of that is repeated in the views.
create_clock -name clk -period 852.27 [get_ports clk]

# The view's arcs do not follow the slew at clk. They are written at a 30 ps edge and views.tcl caps the
# pin at 60 ps, so any slew within the cap moves an arc by about 7 ps at most at SS. A driving cell would add
# its own delay to every arc, so a transition is set instead.
set_input_transition 30 [get_ports clk]
