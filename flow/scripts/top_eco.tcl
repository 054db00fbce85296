# desna_ce timing repair on the extracted routed layout, up to the database whose changed nets top_eco_route.tcl routes
source [file join [file dirname [info script]] top_setup.tcl]

set extraction_rules $platform_dir/rcx_patterns.rules
set hold_margin 10

# A round reads one stage's database and writes another's. The second round repairs what the first left,
# on parasitics extracted after the first one's reroute: sizes and threshold voltages with a setup margin,
# and a repeater halfway along each two-pin net whose load sees too slow a slew on the extracted wire.
set input_stage [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "route"}]
set output_stage [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "eco"}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
# full: every move on nets estimated from placement; sizing: as above
set repair_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "full"}]
if {$repair_mode ni {full sizing}} {
    error "ECO: unknown mode $repair_mode"
}

source [file join [file dirname [info script]] top_eco_procs.tcl]
source [file join [file dirname [info script]] eco_electrical.tcl]

set ::clock_tree_built 1
load_stage $input_stage
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_test_exceptions

# Threshold-voltage variants share their pins and routing obstructions, so a cell swapped to one keeps
# its wires.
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

# cells, connections and wires as routed
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set connections {}
set signatures {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    dict set signatures [$net getName] [wire_signature $net]
}

# Extraction rewrites the wires in place and drops the router's patches. Each wire is copied aside before
# it, and the copies go back on the nets that repair leaves alone.
set saved_wires {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set copy [odb::dbWire_create $block]
    $copy append $wire
    lappend saved_wires [$net getName] $copy
}

# parasitics of the routed layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/$input_stage.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$input_stage.spef
}
# The timer keeps the SPEF, and the database drops the network, which would be stale after repair.
$block destroyParasitics [$block getNets]

read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_test_exceptions
report_stage ${output_stage}_before_repair
write_verilog $work_dir/$input_stage.v
set budget_short [flat_budgets $input_stage $work_dir/$input_stage.v $build_dir/$input_stage.spef]

if {$repair_mode eq "sizing"} {
    # The pins within the margin of the slew limit on the extracted wires, and the long two-pin nets within
    # 25% of it. The resizer estimates a wire from placement with the layers' mean resistance, so it took the
    # symbol bus's 165 um pieces beside the spine for sound, while the router ran them up the spine on M3
    # (5.6 kOhm; 36 pins up to 454 ps at SS in eco_5). With the violators alone, five pieces that had been
    # just under the limit ended at 323 to 335 ps after this round's reroute. Within 15%, the router moved
    # two pieces at 261 and 271 ps around the new repeaters, to 326 and 361 ps (eco_9).
    set slow_pins [slow_pins $report_dir/${output_stage}_slow_pins.rpt]
    set long_span [$block micronsToDbu 100.0]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} continue
        lassign [$net getITerms] first second
        set load [expr {[$first isInputSignal] ? $first : $second}]
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [[$first getInst] getLocation] x0 y0
        lassign [[$second getInst] getLocation] x1 y1
        if {abs($x1 - $x0) + abs($y1 - $y0) <= $long_span} continue
        set found [get_pins [$load getName]]
        set pin [get_full_name $found]
        set slew [get_property $found slew_max]
        if {$slew > 0.75 * $slew_limit && ![dict exists $slow_pins $pin]} {
            dict set slow_pins $pin $slew
        }
    }
    puts "ECO: [dict size $slow_pins] pins within the slew margin or on long nets near it, on the extracted wires"

    # Setup at SS only changes threshold voltages and sizes, and swaps no pins. While the nets have wires,
    # repair takes the design as routed and estimates nothing, so a resized cell keeps the extracted
    # parasitics of its nets (the partition's ECO stage found this; with the wires removed, its second
    # round believed +8.7 ps and routed to -7.2 ps). Repair on a routed design needs the global router
    # started, or the first resize crashes.
    global_route -start_incremental
    repair_timing -setup -sequence "vt_swap,sizeup" -skip_pin_swap -setup_margin $setup_margin -verbose
    global_route -end_incremental
    repair_capacitance $report_dir/${output_stage}_capacitance.rpt

    # threshold voltages only, kept aside
    # A swap between threshold voltages needs no new wire, so the database with only those changes and the
    # input's wires is written here. It stands for the round if the router later gives way.
    set swaps_only 1
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]} {
            set swaps_only 0
            continue
        }
        set master [lindex [dict get $cells $name] 0]
        if {$master ne [[$inst getMaster] getName] &&
            [footprint [[ord::get_db] findMaster $master]] ne [footprint [$inst getMaster]]} {
            set swaps_only 0
        }
    }
    if {$swaps_only} {
        foreach {name copy} $saved_wires {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            set restored [odb::dbWire_create $block]
            $restored append $copy
            $restored attach $net
        }
        write_db $build_dir/${output_stage}_swaps.odb
        report_stage ${output_stage}_swaps
    } else {
        file delete $build_dir/${output_stage}_swaps.odb
        puts "ECO: sizing changed a cell's pins, so no database of swaps alone is kept"
    }
}

# Repair runs with every wire removed (the copies stay aside), so that the resizer estimates from
# placement only the nets it changes, and every other net keeps its extracted parasitics. With the wires
# in place it builds buffer trees from global routes, which a routed database does not hold (RSZ-0074, or
# a crash in unbuffering). Starting the global router incremental is no cure either, since it then stops
# at the first buffered net (GRT-0703).
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
est::set_parasitics_src placement

# The placement stage keeps the rows' and the symbol bus's nets free of buffers, and that holds both the net
# that crosses a partition and the short net between a flop's QN and its inverter, on which the scan path
# to the next flop hangs. Hold repair could not touch those scan inputs (u_combiner/level_q[2][18]/SI stayed
# at -43.2 ps at FF in eco_1). The flag therefore stays only on nets that span more than a band's height;
# the short ones are repaired like any other.
set short_span [$block micronsToDbu 30.0]
set released 0
foreach net [$block getNets] {
    if {![$net isDoNotTouch] || [$net isSpecial]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] == 0} continue
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] < $short_span &&
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] < $short_span} {
        $net setDoNotTouch 0
        incr released
    }
}
puts "ECO: $released short nets released for repair"

if {$repair_mode eq "full"} {
    # setup
    repair_timing -setup -setup_margin $setup_margin -verbose

    # slew and capacitance, on nets estimated from placement
    set margin_pct [expr {round(100 * $electrical_margin)}]
    repair_design -slew_margin $margin_pct -cap_margin $margin_pct -max_wire_length $max_wire_length -verbose
} else {
    repair_slow_pins $slow_pins BUFx6f_ASAP7_75t_L ${output_stage}_split
}

# hold, without spending setup
repair_timing -hold -hold_margin $hold_margin -verbose
repair_budget_holds $budget_short ${output_stage}_budget

# The cells that repair added keep a site clear on each side. In the run of the committed flow from a clean
# clone, a hold buffer legalized against a FIFO scan flop left the flop's SE pin without an access point
# (DRT-1231), and the rerouting around it ended with 37 violations.
foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]]} {
        dpl::set_padding_inst $inst 1 1
    }
}
# Every cell that kept its place and its master stays where it is, and only the new and resized cells are
# legalized around it. In route_17's second round 169 cells that had kept their master ended elsewhere,
# among them FIFO flops whose scan-enable net then had to be rerouted, and one SE pin in the FIFO region was
# left without an access point (DRT-1231). The first round of make_signoff_80e7eca moved unchanged cells by
# 3,528 um in all, and three FIFO flops' D and SI pins in turn lost their access points.
set frozen {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus FIRM
        lappend frozen $inst
    }
}
detailed_placement -max_displacement $legalize_reach
foreach inst $frozen {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set db [ord::get_db]
set added 0
set resized 0
set swapped 0
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        incr added
        dict set moved $name 1
        continue
    }
    lassign [dict get $cells $name] master location orient
    set now [$inst getMaster]
    if {$master ne [$now getName]} {
        incr resized
        if {[footprint [$db findMaster $master]] eq [footprint $now]} {
            incr swapped
        } else {
            dict set moved $name 1
        }
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        dict set moved $name 1
    }
}
set removed [expr {[dict size $cells] + $added - [llength [$block getInsts]]}]

# A net gets its wire back unless its pins changed or moved.
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    set changed [expr {![dict exists $connections $name] || [dict get $connections $name] ne $pins}]
    foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} {
            set changed 1
        }
    }
    if {$changed} {
        dict set rerouted $name 1
    }
}
set near 0
foreach name [scan_enable_nets_near [dict keys $moved]] {
    if {![dict exists $rerouted $name]} {
        dict set rerouted $name 1
        incr near
    }
}
puts "ECO: $near scan-enable nets next to changed cells to reroute"
# Nets that the detailed router left with a violation are routed again as well, from new guides.
set drc_report $report_dir/${input_stage}_drc.rpt
if {![file exists $drc_report]} {
    error "ECO: no routing violation report $drc_report"
}
set violating 0
set handle [open $drc_report]
while {[gets $handle line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [regexp -all -inline {net:\S+} $sources] {
        set net [$block findNet [string range $source 4 end]]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {![dict exists $rerouted [$net getName]]} {
            incr violating
            dict set rerouted [$net getName] 1
        }
    }
}
close $handle
puts "ECO: $violating more nets to reroute, from the routing violations in $drc_report"

# The copies of nets that repair removed belong to no net, and each warns (ODB-0062) as it is destroyed.
suppress_message ODB 62
foreach {name copy} $saved_wires {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        odb::dbWire_destroy $copy
        continue
    }
    $copy attach $net
    if {[dict exists $rerouted $name]} {
        odb::dbWire_destroy $copy
    }
}
unsuppress_message ODB 62
unset saved_wires
puts "ECO: $added cells added, $resized resized ($swapped with the same pins), $removed removed, [dict size $rerouted] nets to reroute"

# The routing runs in a session of its own (top_eco_route.tcl), which top.mk starts again after DRT-1231.
set handle [open $build_dir/${output_stage}_signatures.txt w]
dict for {name signature} $signatures {
    if {![dict exists $rerouted $name]} {
        puts $handle "$name $signature"
    }
}
close $handle
file delete $build_dir/${output_stage}_retry.txt
write_db $build_dir/${output_stage}_unrouted.odb

