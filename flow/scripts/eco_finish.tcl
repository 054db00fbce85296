# Release 1.2: fill, final database, netlist, DEF and parasitics of the ECO, and its report
source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

set ::clock_tree_built 1
load_stage patch_2
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The fillers that the new cells left stay; only the gaps beside the new cells are filled.
set fill_cells {}
foreach vt {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix ECO_FILLER_ $fill_cells
check_placement -verbose
global_connect

# Extraction drops the router's patches, so everything is written before it.
write_db $build_dir/final.odb
write_verilog $build_dir/final.v
write_def $build_dir/final.def

set wire_length 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr wire_length [wire_length $net]
    }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
}
read_sdc $sdc_file
set_test_exceptions
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 20 -digits 1 > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/final_hold.rpt
set metrics [open $report_dir/final_metrics.txt w]
puts $metrics "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $metrics "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $metrics "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
close $metrics

# the worst path through each net that a new cell drives, at SS (setup) and FF (hold)
set changes [open $report_dir/eco_changes.txt]
set added {}
set wire_start 0
while {[gets $changes line] >= 0} {
    if {[lindex $line 0] eq "added"} {
        lappend added [lindex $line 1]
    } elseif {[lindex $line 0] eq "wire_start_um"} {
        set wire_start [lindex $line 1]
    }
}
close $changes
# how near the rerouted nets' path points come to the point where the spine crosses the channel
set spine_box [[lindex [$block getBlockages] 0] getBBox]
set crossing_x [expr {([$spine_box xMin] + [$spine_box xMax]) / 2}]
set crossing_y [expr {([[[$block findInst u_chain1] getBBox] yMax] + [[[$block findInst u_chain0] getBBox] yMin]) / 2}]
set changes [open $report_dir/eco_changes.txt]
set nearest {}
while {[gets $changes line] >= 0} {
    if {[lindex $line 0] ne "route"} continue
    set net [$block findNet [lindex $line 1]]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    set distance 1e18
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            set distance [expr {min($distance, hypot($x - $crossing_x, $y - $crossing_y))}]
        }
    }
    lappend nearest [list [expr {$distance / $dbu}] [$net getName]]
}
close $changes
set nearest [lsort -real -index 0 $nearest]

set handle [open $report_dir/eco_new_nets.rpt w]
puts $handle [format "%-48s %10s %10s" net "setup SS" "hold FF"]
set worst_setup 1e9
set worst_hold 1e9
foreach name $added {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [string match *FILLER* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [get_nets -quiet [[$iterm getNet] getName]]
        set figures {}
        foreach {delay corner} {max slow min fast} {
            set paths [find_timing_paths -through $net -path_delay $delay -corner $corner]
            lappend figures [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        }
        lassign $figures setup hold
        if {$setup ne "none" && $setup < $worst_setup} { set worst_setup $setup }
        if {$hold ne "none" && $hold < $worst_hold} { set worst_hold $hold }
        puts $handle [format "%-48s %10s %10s" [[$iterm getNet] getName] \
            [expr {$setup eq "none" ? "none" : [format %.1f $setup]}] [expr {$hold eq "none" ? "none" : [format %.1f $hold]}]]
    }
}
puts $handle ""
puts $handle "worst setup [format %.1f $worst_setup] ps at SS, worst hold [format %.1f $worst_hold] ps at FF through the new nets"
puts $handle "rerouted nets with a path point within 10 um of the crossing of spine and channel:"
foreach item $nearest {
    if {[lindex $item 0] > 10.0} break
    puts $handle [format "  %-46s %6.1f um" [lindex $item 1] [lindex $item 0]]
}
puts $handle "wire [format %.1f [expr {$wire_length / double($dbu)}]] um against $wire_start um released"
close $handle
puts "ECO: worst setup [format %.1f $worst_setup] ps, hold [format %.1f $worst_hold] ps through the new nets; wire [format %.1f [expr {$wire_length / double($dbu) - $wire_start}]] um added"
