# desna_ce timing model (ps)

# The clocks alone. The integrator drives the ports, loads them, and times them with its own
# uncertainty and derates, so none of that is repeated in the model. Input slew and output load come
# from the tables' axes.
create_clock -name clk -period 852.27 [get_ports clk]
create_clock -name aclk -period 1704.54 [get_ports aclk]
