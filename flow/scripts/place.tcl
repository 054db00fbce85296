# ce_chain placement, scan stitching and repair
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] mirror.tcl]

load_stage scan
set block [ord::get_db_block]
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# timing-driven global placement
global_placement -timing_driven -routability_driven -density $place_density

source [file join [file dirname [info script]] scan_stitch.tcl]

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement

# setup repair
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
detailed_placement
mirror_cells $build_dir/place_mirror
check_placement -verbose

# Buffers from port buffering and repair come without supply connections.
global_connect
write_db $build_dir/place.odb

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 \
    > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 \
    > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
sta::redirect_file_begin $report_dir/place_area.rpt
report_design_area
sta::redirect_file_end
sta::redirect_file_begin $report_dir/place_cells.rpt
report_cell_usage
sta::redirect_file_end

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
set used 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        incr cells
    }
}
set metrics [open $report_dir/place_metrics.txt w]
puts $metrics "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $metrics "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $metrics "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $metrics "cells $cells"
puts $metrics "utilization_pct [format %.1f [expr {100 * $used / $core_area}]]"
close $metrics

# congestion estimate, for the record only
set congestion $report_dir/place_congestion.rpt
file delete $congestion
global_route -allow_congestion -verbose -congestion_report_file $congestion
puts "Place: global route [expr {[file exists $congestion] ? "overflows, see $congestion" : "without overflow"}]"
