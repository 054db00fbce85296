# desna_ce global routing, repair and detailed routing on M1 to M7
source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] top_eco_procs.tcl]

set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# global route
global_routing_layers
# Any overflow left after the congestion iterations goes on to the detailed router, and the report lists it.
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $report_dir/route_congestion.rpt -verbose

# repair on the global routes
#
# Hold is left as the tree stage repaired it. On global routes the partitions' sample inputs read -581 ps
# at FF, against 0.0 ps on placement estimates, and hold repair made no progress in 20 minutes (route_2).
# No new buffers for setup or slew here. Along a net over a partition they can only be legalized far
# into a band, and route_1 ended at -1068.0 ps after repair, with 1,370 buffers from repair_design.
# With overflow left, the incremental global router keeps no routes to estimate from (EST-0005 in
# route_5 to route_7) and would stop at its end, so repair then waits for the ECO stage.
global_route -start_incremental
if {[catch {estimate_parasitics -global_routing} message]} {
    puts "Route: no repair on global routes: $message"
    global_route -end_incremental -allow_congestion
} else {
    # No unbuffering here: the critical paths at this stage run through the tree stage's hold buffers, and
    # removing one made the incremental global router stop (GRT-0228, an edge's use read as 65535).
    repair_timing -setup -sequence "sizeup,swap,vt_swap"
    detailed_placement -max_displacement $legalize_reach
    global_route -end_incremental
}
global_connect
signal_routing_layers
write_db $build_dir/groute.odb

# longest nets against their pins' span, for the run record
report_wire_length -net [get_nets *] -global_route -file $report_dir/groute_wire_length.csv
set handle [open $report_dir/groute_wire_length.csv]
gets $handle
set lengths {}
# lines of 'grt: NET LENGTH PINS'
while {[gets $handle line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] >= 3 && [string is double -strict [lindex $fields 2]]} {
        lappend lengths [list [lindex $fields 1] [lindex $fields 2]]
    }
}
close $handle
set dbu [$block getDbUnitsPerMicron]
set handle [open $report_dir/groute_long_nets.rpt w]
puts $handle [format "%-48s %10s %10s %7s" net "route (um)" "span (um)" ratio]
foreach item [lrange [lsort -real -decreasing -index 1 $lengths] 0 19] {
    lassign $item name length
    set net [$block findNet $name]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    puts $handle [format "%-48s %10.1f %10.1f %7.2f" $name $length $span [expr {$span > 0 ? $length / $span : 0}]]
}
close $handle

if {[catch {estimate_parasitics -global_routing}]} {
    estimate_parasitics -placement
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/groute_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/groute_hold.rpt
set metrics [open $report_dir/groute_metrics.txt w]
puts $metrics "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $metrics "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $metrics "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
close $metrics

# the top's side of the partition budgets on the global routes, timed flat beside detailed routing
write_verilog $work_dir/groute.v
estimate_parasitics -global_routing -spef_file $work_dir/groute.spef
foreach {corner tag} {slow SS fast FF} {
    file rename -force $work_dir/groute_$corner.spef $work_dir/groute_$tag.spef
}
set flat_check [start_flat_budgets groute $work_dir/groute.v "$work_dir/groute_{corner}.spef"]

# detailed route
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
write_db $build_dir/route.odb
read_flat_budgets groute $flat_check
