# ce_chain settings and reports from the clock tree on

# clock tree
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_input_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
# Every group of registers hangs from one first-level cell: an ICGx3 for a gated group, a BUFx3 for an
# ungated one. The two have the same output stage, so their delay and slew agree within 1.6 ps at SS, TT
# and FF over 2 to 12 fF and 20 to 50 ps of input slew. No buffer follows ICGx1, whose delay at SS grows
# by 5 ps a femtofarad, against 2.7 for BUFx2.
set clock_gate_cell ICGx3_ASAP7_75t_L
set clock_leaf_buffer BUFx3_ASAP7_75t_L
set gate_fanout 16
# A group is split until its estimated load is at most 13 fF, where an ICGx3 gives about 55 ps of slew at
# SS and 36 at TT. A flop's clock pin takes 0.46 fF at SS, and the leaf nets of cts_dev run1 took about
# 0.3 fF of wire for each um of their half perimeter.
set leaf_load 13
set leaf_pin_cap 0.46
set leaf_wire_cap 0.3
# A memory's buffer and the wire to it took 50 to 70 ps at SS in cts_dev run3, so the net that feeds it
# is chosen 55 ps earlier than the arrival wanted at the pins, 30 ps ahead of the flops.
set memory_clock_buffer BUFx16f_ASAP7_75t_L
set memory_advance 30
set memory_buffer_delay 55
set memory_reach 40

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

# Register arrivals behind clock gates and without, and the spread of the port registers (those on paths
# from inputs other than clk and scan_en, or to outputs), at every corner.
proc report_clock_groups {file} {
    set report [open $file w]
    lassign [::clock_arrival::measure clk] name pins means
    if {![dict size $means]} {
        puts $report "clk is not propagated"
        close $report
        return
    }
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk scan_en}} {
            lappend inputs $port
        }
    }
    set port_registers {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        if {![$pin is_top_level_port]} {
            dict set port_registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
        }
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        if {![$pin is_top_level_port]} {
            dict set port_registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
        }
    }

    set groups {}
    set worst_slew 0.0
    dict for {pin corners} $pins {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        set kind ungated
        set net [$iterm getNet]
        while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
            set cell [$driver getInst]
            if {[string match ICG* [[$cell getMaster] getName]]} {
                set kind gated
                break
            }
            set input ""
            foreach candidate [$cell getITerms] {
                if {[$candidate isInputSignal]} {
                    set input $candidate
                    break
                }
            }
            if {$input eq ""} break
            set net [$input getNet]
        }
        set port [dict exists $port_registers [$inst getName]]
        dict for {corner time} $corners {
            set offset [expr {($time - [dict get $means $corner]) * 1e12}]
            dict lappend groups [list $kind $corner] $offset
            if {$port} {
                dict lappend groups [list port $corner] $offset
            }
        }
        set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    }

    puts $report [format "%-8s %-6s %6s %9s %9s %9s" group corner pins "mean ps" "min ps" "max ps"]
    foreach kind {gated ungated port} {
        dict for {corner mean} $means {
            if {![dict exists $groups [list $kind $corner]]} continue
            set offsets [dict get $groups [list $kind $corner]]
            puts $report [format "%-8s %-6s %6d %+9.1f %+9.1f %+9.1f" $kind $corner [llength $offsets] \
                              [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] \
                              [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
        }
    }
    dict for {corner mean} $means {
        puts $report "flops mean $corner [format %.1f [expr {$mean * 1e12}]] ps"
    }
    puts $report "worst register clock slew [format %.1f $worst_slew] ps over the corners"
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
