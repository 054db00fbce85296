name,figure,value
ce_chain,bench_matrix_cycles,2109
ce_chain,bench_symbol_latency_cycles,2
ce_chain,cell_area_um2,6903.85
ce_chain,core_area_um2,17342
ce_chain,die_area_um2,18499.1
ce_chain,excepted_endpoints,0
ce_chain,exceptions,2
ce_chain,hold_slack_ns,0.007668
ce_chain,period_ns,0.85227
ce_chain,power_mw,83.4246
ce_chain,setup_slack_ns,0.002299
ce_chain,synth_cells,44252
ce_chain,timed_endpoints,30659
ce_chain,wire_length_um,251066
desna_ce,bench_matrix_cycles,2109
desna_ce,bench_symbol_latency_cycles,2
desna_ce,cell_area_um2,4940.43
desna_ce,core_area_um2,95528.2
desna_ce,die_area_um2,96869.5
desna_ce,excepted_endpoints,120
desna_ce,exceptions,9
desna_ce,hold_slack_ns,0.009998
desna_ce,max_delays_ns,12.5568
desna_ce,period_ns,0.85227
desna_ce,power_mw,345.105
desna_ce,setup_slack_ns,0.010942
desna_ce,synth_cells,21869
desna_ce,timed_endpoints,29366
desna_ce,wire_length_um,364921
desna_ce_eco,bench_matrix_cycles,2109
desna_ce_eco,bench_symbol_latency_cycles,2
desna_ce_eco,cell_area_um2,4909.38
desna_ce_eco,core_area_um2,95755.6
desna_ce_eco,die_area_um2,97104.4
desna_ce_eco,excepted_endpoints,132
desna_ce_eco,exceptions,9
desna_ce_eco,hold_slack_ns,0.008427
desna_ce_eco,max_delays_ns,12.5568
desna_ce_eco,period_ns,0.85227
desna_ce_eco,power_mw,343.827
desna_ce_eco,setup_slack_ns,0.001795
desna_ce_eco,synth_cells,21639
desna_ce_eco,timed_endpoints,29274
desna_ce_eco,wire_length_um,347318
