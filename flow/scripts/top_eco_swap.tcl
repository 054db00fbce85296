# desna_ce last repair on the routed database: faster threshold voltages for drivers over the slew limit
source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] top_eco_procs.tcl]
source [file join [file dirname [info script]] eco_electrical.tcl]

# The last sizing round's reroute can move a neighbour's wire after its slew was judged: in
# repair_a768799 one inverter input ended at 323.2 ps against 320 ps. A driver swapped to the next
# faster threshold voltage keeps its footprint and pins, so no wire changes and the extracted
# parasitics of the round stand.
set input_stage eco
set output_stage eco_swap

set ::clock_tree_built 1
load_stage $input_stage
set block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$input_stage.spef
}
set_propagated_clock [all_clocks]

proc slew_violators {report} {
    report_check_types -max_slew -violators > $report
    set pins {}
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $handle
    return $pins
}

proc footprint {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

# the same cell one threshold voltage faster, or NULL
proc faster_master {master} {
    set next [dict create R L L SL]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem flavor] || ![dict exists $next $flavor]} {
        return NULL
    }
    set candidate [[ord::get_db] findMaster $stem[dict get $next $flavor]]
    if {$candidate eq "NULL" || [footprint $candidate] ne [footprint $master]} {
        return NULL
    }
    return $candidate
}

set swapped 0
for {set pass 1} {$pass <= 2} {incr pass} {
    set pins [slew_violators $report_dir/${output_stage}_slew_$pass.rpt]
    if {![llength $pins]} break
    foreach pin $pins {
        set separator [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
        if {$inst eq "NULL"} {
            error "ECO: no cell for pin $pin"
        }
        set iterm [$inst findITerm [string range $pin [expr {$separator + 1}] end]]
        set driver [expr {[$iterm isOutputSignal] ? $iterm : [cell_driver [$iterm getNet]]}]
        if {$driver eq "NULL"} {
            puts "ECO: $pin over the slew limit, driven by a port or a partition"
            continue
        }
        set cell [$driver getInst]
        set faster [faster_master [$cell getMaster]]
        if {$faster eq "NULL"} {
            puts "ECO: $pin over the slew limit, [$cell getName] has no faster threshold voltage"
            continue
        }
        puts "ECO: [$cell getName] from [[$cell getMaster] getName] to [$faster getName], for $pin"
        $cell swapMaster $faster
        incr swapped
    }
}
puts "ECO: $swapped drivers swapped to a faster threshold voltage"

write_db $build_dir/$output_stage.odb
file copy -force $build_dir/$input_stage.spef $build_dir/$output_stage.spef
report_stage $output_stage

# The checks of the last round: no violation of timing, of the electrical limits or of a partition budget.
write_verilog $work_dir/$output_stage.v
set budget_short [flat_budgets $output_stage $work_dir/$output_stage.v $build_dir/$output_stage.spef]
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set electrical [electrical_violations]
if {$setup < 0 || $hold < 0 || $electrical > 0 || [llength $budget_short] > 0} {
    file delete $build_dir/$output_stage.odb
    error "ECO: the last stage leaves setup [format %.1f [sta::time_sta_ui $setup]] ps, hold [format %.1f [sta::time_sta_ui $hold]] ps, $electrical electrical violations and [llength $budget_short] pin checks short of their budget"
}
