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

# What the top keeps of each partition port budget at each position, from flat timing of the stage
# (scripts/flat_timing.tcl, with the partition's final netlist and parasitics): the flat slack at every
# partition port of every instance less the partition's own slack against its budgets. The plan's margin
# is what every pin must keep, setup at SS and hold at FF. A parasitics path may hold {corner}.
set budget_margin 10
proc start_flat_budgets {stage netlist spef} {
    global project_dir partition_dir partition_views report_dir work_dir
    if {$partition_views ne "final"} {
        puts "Budgets $stage: not checked, because the placed partition has no final netlist to time flat"
        return 0
    }
    set table $report_dir/${stage}_budget_table
    file delete -force $table.csv
    set variables [list FLAT_TOP_NETLIST=$netlist FLAT_TOP_SPEF=$spef \
                       FLAT_PARTITION_NETLIST=$partition_dir/final.v FLAT_PARTITION_SPEF=$partition_dir/final.spef \
                       FLAT_TABLE=$table FLAT_WORK=$work_dir/flat_$stage FLAT_JOBS=4]
    # The check's own verdicts (slack on estimated wires, say) do not stop the round; its table does.
    return [exec env {*}$variables sta -no_init -no_splash -exit $project_dir/scripts/flat_timing.tcl \
                > $report_dir/${stage}_flat_timing.log 2>@1 &]
}

proc read_flat_budgets {stage process} {
    global partition_views report_dir budget_margin
    if {$partition_views ne "final"} {
        return {}
    }
    # A finished child stays a zombie until Tcl reaps it at its next exec.
    while {![catch {exec cat /proc/$process/status} status] && ![regexp {State:\s+Z} $status]} {
        after 5000
    }
    set table $report_dir/${stage}_budget_table
    if {![file exists $table.csv]} {
        error "Budgets $stage: flat timing wrote no budget table, see $report_dir/${stage}_flat_timing.log"
    }
    set handle [open $table.csv]
    gets $handle
    set short {}
    set worst {}
    set rows 0
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] inst port direction mode flat_setup budget_setup flat_hold budget_hold
        foreach {check flat budget} [list setup $flat_setup $budget_setup hold $flat_hold $budget_hold] {
            if {$budget eq "none"} continue
            incr rows
            set kept [expr {$flat eq "none" ? -1e9 : $flat - $budget}]
            set key [list $inst [regsub {\[\d+\]$} $port ""] $check]
            if {![dict exists $worst $key] || $kept < [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $kept $port]
            }
            if {$kept < $budget_margin} {
                lappend short [list $inst $port $direction $check $kept]
            }
        }
    }
    close $handle
    if {$rows == 0} {
        error "Budgets $stage: $table.csv has no budgeted row"
    }
    set handle [open $report_dir/${stage}_budgets.rpt w]
    puts $handle [format "%-10s %-20s %-6s %10s  %s" instance group check "kept (ps)" "worst bit"]
    dict for {key value} $worst {
        lassign $key inst group check
        lassign $value kept port
        puts $handle [format "%-10s %-20s %-6s %10.1f  %s" $inst $group $check $kept $port]
    }
    puts $handle ""
    puts $handle "[llength $short] of $rows budgeted checks keep less than $budget_margin ps"
    foreach row $short {
        lassign $row inst port direction check kept
        puts $handle [format "short: %s/%s %s %s %.1f" $inst $port $direction $check $kept]
    }
    close $handle
    set least [tcl::mathfunc::min {*}[lmap value [dict values $worst] {lindex $value 0}]]
    puts "Budgets $stage: [llength $short] of $rows budgeted checks keep less than $budget_margin ps, least [format %.1f $least] ps"
    return $short
}

proc flat_budgets {stage netlist spef} {
    return [read_flat_budgets $stage [start_flat_budgets $stage $netlist $spef]]
}

# Hold that the top gives short at a partition pin takes delay on the top's side of the pin: a buffer
# next to the pin for each 12 ps of shortfall (a BUFx2 at FF). Setup short of its budget is not repaired
# here, and the last round fails on it.
proc repair_budget_holds {short prefix} {
    set db [ord::get_db]
    set master [$db findMaster BUFx2_ASAP7_75t_R]
    set block [ord::get_db_block]
    set count 0
    set setup_short 0
    foreach row $short {
        lassign $row inst port direction check kept
        if {$check ne "hold"} {
            incr setup_short
            continue
        }
        global budget_margin
        set buffers [expr {int(ceil(($budget_margin - $kept) / 12.0))}]
        set iterm [[$block findInst $inst] findITerm $port]
        for {set step 0} {$step < $buffers} {incr step} {
            set net [$iterm getNet]
            set loads [expr {$direction eq "input" ? [list $iterm] :
                             [lmap other [$net getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]}]
            set buffer [insert_repeater $net $loads $master ${prefix}_$count]
            # next to the pin, not halfway along the net
            set box [$iterm getBBox]
            $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$direction eq "output"} {
                # the next buffer goes between this one and the loads
                set iterm [$buffer findITerm Y]
            }
            incr count
        }
    }
    puts "Budgets: $count buffers for hold at partition pins; $setup_short setup checks short, not repaired"
    global_connect
    return $count
}
