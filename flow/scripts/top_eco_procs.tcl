# desna_ce ECO procedures shared by the repair and routing sessions

# timing, size and utilization of a stage, for the run table
proc report_stage {stage} {
    global report_dir
    report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 \
        > $report_dir/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 \
        > $report_dir/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.rpt
    set metrics [open $report_dir/${stage}_metrics.txt w]
    puts $metrics "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
    puts $metrics "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
    puts $metrics "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
    puts $metrics "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
    close $metrics
    puts "$stage: [string map {\n ", "} [string trim [exec cat $report_dir/${stage}_metrics.txt]]]"
}

# points and vias of a net's wire, summed, to tell whether the router moved it
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points 0
    set vias 0
    set sum 0
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_POINT} {
            lassign [$decoder getPoint] x y
            incr points
            set sum [expr {$sum + 3 * $x + 7 * $y}]
        } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
            incr vias
        }
    }
    return $points/$vias/$sum
}
