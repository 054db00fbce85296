# ce_chain settings and reports from the clock tree on

# clock tree
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_input_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set gate_fanout 32
# A memory's own wire from the joined net added 43 to 114 ps (place_4's tree), so the net is chosen that
# much earlier than the arrival wanted at the pin, about 30 ps ahead of the flops.
set memory_advance 110
set memory_reach 30

# repair
set hold_margin 10

# fill and extraction
set fill_cells {}
foreach vt {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set extraction_rules $platform_dir/rcx_patterns.rules

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to M6, so its estimate
# follows M5 (19 ohm/um).
proc set_clock_wire_rc {} {
    global clock_wire_layer
    set_wire_rc -clock -layer $clock_wire_layer
}

# Arrival of each memory's clock against the mean of the flops, at every corner.
proc report_memory_clocks {file} {
    set report [open $file w]
    lassign [::clock_arrival::measure clk] name pins means
    if {![dict size $means]} {
        puts $report "clk is not propagated"
        close $report
        return
    }
    dict for {corner mean} $means {
        puts $report "flops mean $corner [format %.1f [expr {$mean * 1e12}]] ps"
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            set pin [get_pins [$iterm getName]]
            set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            if {![dict exists $times clk]} continue
            dict for {corner time} [dict get $times clk] {
                set offset [expr {($time - [dict get $means $corner]) * 1e12}]
                puts $report "[$iterm getName] $corner [format %.1f [expr {$time * 1e12}]] ps, [format %+.1f $offset] ps from the flops"
            }
        }
    }
    close $report
}

# Timing, size and utilization of a stage, for the run table.
proc report_stage {stage} {
    global report_dir
    set block [ord::get_db_block]
    report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 \
        > $report_dir/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 \
        > $report_dir/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.rpt

    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy])}]
    set used 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]]} continue
        set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
        if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
            incr cells
        }
    }
    set metrics [open $report_dir/${stage}_metrics.txt w]
    puts $metrics "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
    puts $metrics "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
    puts $metrics "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
    puts $metrics "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
    puts $metrics "cells $cells"
    puts $metrics "utilization_pct [format %.1f [expr {100 * $used / $core_area}]]"
    close $metrics
    puts "$stage: [string map {\n ", "} [string trim [exec cat $report_dir/${stage}_metrics.txt]]]"
}

# scan_en is held at 0 in the functional mode and switches at 100 MHz in the shift mode, so at the
# functional clock its paths are repaired for hold only.
proc set_scan_enable_exception {} {
    set_false_path -setup -from [get_ports scan_en]
}
