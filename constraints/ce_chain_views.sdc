# ce_chain timing views (ps)

# The clock alone. The top drives the ports, times them with its own uncertainty and derates the
# partition's arcs as one cell, so none of that is repeated in the views.
create_clock -name clk -period 852.27 [get_ports clk]
