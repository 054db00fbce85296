# Release 1.2: repair on the routed patch's extracted wires by threshold-voltage swaps in place, so that no
# wire moves: setup against the ECO margin, and each pin over the slew limit through a faster driver
source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] top_eco_procs.tcl]
source [file join [file dirname [info script]] eco_electrical.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

# Threshold-voltage variants share their pins and routing obstructions, so a swap keeps every wire.
proc footprint {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $shapes
}

# the next faster threshold voltage of a cell with the same footprint, or "" (RVT, then LVT, then SLVT)
proc faster_variant {master} {
    set name [$master getName]
    foreach {from to} {_R _L _L _SL} {
        if {[string match *_ASAP7_75t$from $name]} {
            set candidate [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
            if {$candidate ne "NULL" && [footprint $candidate] eq [footprint $master]} {
                return $candidate
            }
        }
    }
    return ""
}

set setup_margin $::env(ECO_SETUP_MARGIN)
set input_stage eco
set output_stage patch_2

set ::clock_tree_built 1
load_stage $input_stage
set block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$input_stage.spef
}
set_propagated_clock [all_clocks]
set_test_exceptions
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
report_stage ${output_stage}_before_repair

# setup, by threshold voltages only
global_route -start_incremental
repair_timing -setup -sequence "vt_swap" -skip_pin_swap -setup_margin $setup_margin -verbose
global_route -end_incremental

# pins over the slew limit: their net's driver one threshold voltage faster, until none is left or no
# faster variant has the same footprint
for {set pass 0} {$pass < 3} {incr pass} {
    set pins [slow_pins $report_dir/${output_stage}_slow_pins_$pass.rpt]
    set swapped 0
    dict for {pin slew} $pins {
        if {$slew <= $slew_limit} continue
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        set driver [expr {[$iterm isOutputSignal] ? $iterm : [cell_driver [$iterm getNet]]}]
        if {$driver eq "NULL"} continue
        set faster [faster_variant [[$driver getInst] getMaster]]
        if {$faster eq ""} {
            puts "ECO: no faster variant of [[[$driver getInst] getMaster] getName] for $pin"
            continue
        }
        puts "ECO: [[$driver getInst] getName] from [[[$driver getInst] getMaster] getName] to [$faster getName], for $pin at [format %.1f $slew] ps"
        [$driver getInst] swapMaster $faster
        incr swapped
    }
    if {$swapped == 0} break
}

set swaps 0
foreach inst [$block getInsts] {
    set before [dict get $masters [$inst getName]]
    if {$before ne [[$inst getMaster] getName]} {
        if {[footprint [[ord::get_db] findMaster $before]] ne [footprint [$inst getMaster]]} {
            error "ECO: [$inst getName] changed its footprint"
        }
        incr swaps
    }
}
puts "ECO: $swaps threshold-voltage swaps, no wire changed"
write_db $build_dir/$output_stage.odb
file copy -force $build_dir/$input_stage.spef $build_dir/$output_stage.spef

# The wires are those of the round before, so its extraction stands.
report_stage $output_stage
write_verilog $work_dir/$output_stage.v
set budget_short [flat_budgets $output_stage $work_dir/$output_stage.v $build_dir/$output_stage.spef]
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set electrical [electrical_violations]
if {$setup < 0 || $hold < 0 || $electrical > 0 || [llength $budget_short] > 0} {
    file delete $build_dir/$output_stage.odb
    error "ECO: the patch leaves setup [format %.1f [sta::time_sta_ui $setup]] ps, hold [format %.1f [sta::time_sta_ui $hold]] ps, $electrical electrical violations and [llength $budget_short] pin checks short of their budget"
}
