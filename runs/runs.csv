run,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc_count,cells,utilization_pct
ce_chain_place_0,place (stopped in setup repair),-1411.6,,,,,,
ce_chain_place_1,place,-1.9,-4.4,-16.1,0,,44270,49.5
ce_chain_place_2,place,-6.0,-42.1,-13.8,0,,45265,50.0
