# desna_ce fill, final database, netlist, DEF and parasitics
source [file join [file dirname [info script]] top_setup.tcl]

set ::clock_tree_built 1
load_stage eco_swap
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# fill
# Fillers of every threshold voltage: with LVT fillers alone the fill stopped with DPL-0050 (no fillers for RVTN)
set fill_cells {}
foreach vt {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# For the final database: the partition's master gets its obstruction on the highest routing layer back,
# so that the block carries the partition's abstract as delivered, and the top's own copies of it go.
proc restore_partition_obstructions {} {
    global partition
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set top [partition_top_layer]
    set layer [$tech findLayer $top]
    set master [[ord::get_db] findMaster $partition]
    foreach rect [dict get [partition_obstructions] $top] {
        lassign [lmap v $rect {expr {round($v * $dbu)}}] x0 y0 x1 y1
        odb::dbBox_create $master $layer $x0 $y0 $x1 $y1
    }
    set removed 0
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq $top} {
            odb::dbObstruction_destroy $obstruction
            incr removed
        }
    }
    puts "Partitions: the $top obstruction back on $partition, $removed routing obstructions of the top removed"
}

restore_partition_obstructions

# Extraction drops the router's patches, so everything is written before it.
write_db $build_dir/final.odb
write_verilog $build_dir/final.v
write_def $build_dir/final.def

# parasitics, one rule set for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
}

# timing on the extracted wires
read_sdc $sdc_file
set_test_exceptions
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 20 -digits 1 > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/final_hold.rpt
report_clock_skew -digits 1 > $report_dir/final_skew.rpt
set metrics [open $report_dir/final_metrics.txt w]
puts $metrics "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $metrics "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $metrics "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
close $metrics
