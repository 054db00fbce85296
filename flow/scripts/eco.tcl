# ce_chain timing repair on the extracted routed layout, and rerouting of the nets it changed
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_setup.tcl]
source [file join [file dirname [info script]] eco_electrical.tcl]

# A round reads one stage's database and writes another's. The second round repairs what the first left,
# on parasitics extracted after the first one's reroute, by sizing alone with a setup margin.
set input_stage [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "route"}]
set output_stage [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "eco"}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
# full: every move on nets estimated from placement; sizing: sizes and threshold voltages on the routed nets,
# and repeaters or stronger drivers where a slew on the extracted wires comes within the margin
set repair_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "full"}]
# The last round must leave no violation of timing or of the electrical limits.
set last_round [expr {[info exists ::env(ECO_LAST)] && $::env(ECO_LAST)}]

set ::clock_tree_built 1
load_stage $input_stage
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_scan_enable_exception

# cells, connections and wires as routed
set decoder [odb::dbWireDecoder]
proc wire_signature {net} {
    global decoder
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    $decoder begin $wire
    set shapes {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_POINT} {
            lappend shapes [$decoder getPoint]
        } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
            lappend shapes via
        }
    }
    return $shapes
}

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

read_constraints
set_propagated_clock [all_clocks]
set_scan_enable_exception
report_stage ${output_stage}_before_repair

if {$repair_mode eq "sizing"} {
    # Setup at SS only changes threshold voltages and sizes, and swaps no pins. While the nets have wires,
    # repair takes the design as routed and estimates nothing, so a resized cell keeps the extracted
    # parasitics of its nets: with the wires removed, a second full round believed +8.7 ps and routed to
    # -7.2 ps, because the 52-load net that it left alone was estimated from placement once a cell on it
    # changed. Repair on a routed design needs the global router started, or the first resize crashes.
    global_route -start_incremental
    repair_timing -setup -sequence "vt_swap,sizeup" -skip_pin_swap -setup_margin $setup_margin -verbose
    global_route -end_incremental

    # slew and capacitance on the extracted wires, before they are removed
    set slow [slow_pins $report_dir/${output_stage}_slow_pins.rpt]
    repair_capacitance $report_dir/${output_stage}_capacitance.rpt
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

if {$repair_mode eq "full"} {
    # setup
    repair_timing -setup -setup_margin $setup_margin -verbose

    # slew and capacitance, on nets estimated from placement
    set margin_pct [expr {round(100 * $electrical_margin)}]
    repair_design -slew_margin $margin_pct -cap_margin $margin_pct -verbose
} else {
    repair_slow_pins $slow BUFx6f_ASAP7_75t_L ${output_stage}_repeater
}

# hold, without spending setup
repair_timing -hold -hold_margin $hold_margin -verbose

# The cells that repair added keep a site clear on each side, as at the top, where a hold buffer
# legalized against a scan flop left the flop's SE pin without an access point.
foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]]} {
        dpl::set_padding_inst $inst 1 1
    }
}
detailed_placement -incremental
check_placement -verbose
global_connect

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
# Nets that the detailed router left with a violation are routed again as well, from new guides.
set violating 0
foreach name [violating_nets $report_dir/${input_stage}_drc.rpt] {
    if {![dict exists $rerouted $name]} {
        dict set rerouted $name 1
        incr violating
    }
}
puts "ECO: $near scan-enable nets next to changed cells and $violating nets with violations in ${input_stage}_drc.rpt to reroute"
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

# The global router skips every net that has a wire, so only the changed nets are routed and get new guides.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_report_file $report_dir/${output_stage}_congestion.rpt -verbose

# incremental detailed route
# The router can stop with DRT-1231 at a pin without an access point, on a net that kept its old wire. The
# nets of every cell within 2 um of that pin (4 and 6 um on later tries) then lose their wires too, and
# both routers run again in this session. In eco_8 that finished, but with 25 shorts that the router did
# not clear, so the count printed below must be read.
set attempts 0
while 1 {
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc $report_dir/${output_stage}_drc.rpt -output_maze $build_dir/${output_stage}_maze.log \
            -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
    } message]
    set route_log [utl::teeStringEnd]
    if {!$failed} break
    incr attempts
    if {$attempts > 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin]} {
        error $message
    }
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
        error "ECO: no cell for pin $pin"
    }
    set reach [expr {[$block micronsToDbu 2.0] * $attempts}]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    set freed 0
    foreach other [$block getInsts] {
        set bounds [$other getBBox]
        if {[$bounds xMax] < $x0 || [$bounds xMin] > $x1 || [$bounds yMax] < $y0 || [$bounds yMin] > $y1} continue
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr freed
            }
            dict set rerouted [$net getName] 1
        }
    }
    puts "ECO: DRT-1231 at $pin, $freed more nets around it to reroute"
    global_route -congestion_report_file $report_dir/${output_stage}_congestion.rpt -verbose
}
check_antennas

set others 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $rerouted $name]} continue
    if {[dict get $signatures $name] ne [wire_signature $net]} {
        incr others
    }
}
set routing_violations [detailed_route_num_drvs]
puts "ECO: $routing_violations routing violations, $others other nets rerouted by the router"

# The second extraction damages the wires as well, so the database is written before it.
write_db $build_dir/$output_stage.odb

# timing on the new wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/$output_stage.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$output_stage.spef
}
read_constraints
set_propagated_clock [all_clocks]
set_scan_enable_exception
report_stage $output_stage

if {$last_round} {
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set electrical [electrical_violations]
    if {$setup < 0 || $hold < 0 || $electrical > 0 || $routing_violations > 0} {
        file delete $build_dir/$output_stage.odb
        error "ECO: the last round leaves setup [format %.1f [sta::time_sta_ui $setup]] ps, hold [format %.1f [sta::time_sta_ui $hold]] ps, $electrical electrical violations and $routing_violations routing violations"
    }
}
