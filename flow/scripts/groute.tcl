# ce_chain global routing and repair on its parasitics
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_setup.tcl]

set ::clock_tree_built 1
load_stage cts
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_scan_enable_exception
set_clock_wire_rc
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# global route
set congestion $report_dir/route_congestion.rpt
file delete $congestion
pin_access
global_route -congestion_report_file $congestion -verbose

# repair on global-route parasitics
estimate_parasitics -global_routing
report_stage groute_before_repair
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

# Setup is not repaired here. What fails after the tree starts at rst_n and ends at clock-gate enables,
# which no resizing reaches, and repair on global-route parasitics spent over ten minutes on it without
# finishing an iteration.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage groute
write_db $build_dir/groute.odb
write_guides $build_dir/route.guide
