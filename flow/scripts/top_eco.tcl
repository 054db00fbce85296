# desna_ce timing repair on the extracted routed layout, and rerouting of the nets it changed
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

set ::clock_tree_built 1
load_stage $input_stage
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_test_exceptions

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

read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_test_exceptions
report_stage ${output_stage}_before_repair

if {$repair_mode eq "sizing"} {
    # The pins over the slew limit on the extracted wires, and the long two-pin nets within 15% of the kit's
    # 320 ps. The resizer estimates a wire from placement with the layers' mean resistance, so it took the
    # symbol bus's 165 um pieces beside the spine for sound, while the router ran them up the spine on M3
    # (5.6 kOhm; 36 pins up to 454 ps at SS in eco_5). With the violators alone, five pieces that had been
    # just under the limit ended at 323 to 335 ps after this round's reroute.
    report_check_types -max_slew -violators > $report_dir/${output_stage}_slow_pins.rpt
    set slow_pins {}
    set handle [open $report_dir/${output_stage}_slow_pins.rpt]
    while {[gets $handle line] >= 0} {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> pin slew]} {
            dict set slow_pins $pin $slew
        }
    }
    close $handle
    set slew_limit 320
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
        if {$slew > 0.85 * $slew_limit && ![dict exists $slow_pins $pin]} {
            dict set slow_pins $pin $slew
        }
    }
    puts "ECO: [dict size $slow_pins] pins over the slew limit or on long nets near it, on the extracted wires"

    # Setup at SS only changes threshold voltages and sizes, and swaps no pins. While the nets have wires,
    # repair takes the design as routed and estimates nothing, so a resized cell keeps the extracted
    # parasitics of its nets (the partition's ECO stage found this; with the wires removed, its second
    # round believed +8.7 ps and routed to -7.2 ps). Repair on a routed design needs the global router
    # started, or the first resize crashes.
    global_route -start_incremental
    repair_timing -setup -sequence "vt_swap,sizeup" -skip_pin_swap -setup_margin $setup_margin -verbose
    global_route -end_incremental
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

    # Slew and capacitance are repaired 2% inside their limits, because the nets are estimated from
    # placement here and routed afterwards (eco_2 left eight pins at 321.3 ps against 320 at FF).
    repair_design -slew_margin 2 -cap_margin 2 -max_wire_length $max_wire_length -verbose
} else {
    # Each two-pin net with a slow load gets a repeater of the crossing nets' cell halfway between its
    # pins, so that each half has a quarter of the wire's delay on whatever layer the router gives it. The
    # new net keeps the old one's don't-touch flag.
    set db [ord::get_db]
    set repeater_master [$db findMaster BUFx6f_ASAP7_75t_L]
    set split 0
    dict for {pin slew} $slow_pins {
        set found [get_pins -quiet $pin]
        if {[llength $found] != 1} {
            error "ECO: no pin $pin"
        }
        set load [sta::sta_to_db_pin $found]
        set net [$load getNet]
        if {[$load isOutputSignal]} {
            # A driver too weak for its net takes the same cell with the drive that brings its slew 20%
            # under the limit, scaling the slew with the drive.
            set master [[$load getInst] getMaster]
            if {![regexp {^(.*x)(\d+)(p\d+)?(f?_ASAP7_75t_\w+)$} [$master getName] -> stem drive fraction suffix]} {
                error "ECO: no drive strength in [$master getName]"
            }
            set needed [expr {$drive * $slew / (0.8 * $slew_limit)}]
            set stronger ""
            foreach candidate {2 3 4 5 6 8 10 12 16} {
                if {$candidate >= $needed && [$db findMaster $stem$candidate$suffix] ne "NULL"} {
                    set stronger $stem$candidate$suffix
                    break
                }
            }
            if {$stronger eq ""} {
                error "ECO: no cell stronger than [$master getName] for $pin"
            }
            [$load getInst] swapMaster [$db findMaster $stronger]
            puts "ECO: [[$load getInst] getName] from [$master getName] to $stronger"
            continue
        }
        if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
            puts "ECO: $pin has a slew over the limit on a net of [llength [$net getITerms]] pins, left as it is"
            continue
        }
        set driver [lindex [lmap iterm [$net getITerms] {expr {$iterm ne $load ? $iterm : [continue]}}] 0]
        lassign [[$driver getInst] getLocation] x0 y0
        lassign [[$load getInst] getLocation] x1 y1
        set name eco_repeater_$split
        set buffer [odb::dbInst_create $block $repeater_master $name]
        set half [odb::dbNet_create $block ${name}_net]
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        $load disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $half
        $load connect $half
        $net setDoNotTouch $kept
        $half setDoNotTouch $kept
        $buffer setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
        $buffer setPlacementStatus PLACED
        incr split
    }
    puts "ECO: $split nets split by a repeater halfway"
    global_connect
}

# hold, without spending setup
repair_timing -hold -hold_margin $hold_margin -verbose

# The cells that repair added keep a site clear on each side. In the run of the committed flow from a clean
# clone, a hold buffer legalized against a FIFO scan flop left the flop's SE pin without an access point
# (DRT-1231), and the rerouting around it ended with 37 violations.
foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]]} {
        dpl::set_padding_inst $inst 1 1
    }
}
# In the second round every cell that kept its place and its master stays where it is, and only the new
# and resized cells are legalized around it. In route_17's second round 169 cells that had kept their
# master ended elsewhere, among them FIFO flops whose scan-enable net then had to be rerouted, and one SE
# pin in the FIFO region was left without an access point (DRT-1231).
set frozen {}
if {$repair_mode eq "sizing"} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus FIRM
            lappend frozen $inst
        }
    }
}
detailed_placement -max_displacement $legalize_reach
foreach inst $frozen {
    $inst setPlacementStatus PLACED
}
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

# The global router skips every net that has a wire, so only the changed nets are routed and get new guides.
# It gets M8 at no capacity, as in routing, or it takes M7 over the partitions as blocked.
global_routing_layers
global_route -congestion_report_file $report_dir/${output_stage}_congestion.rpt -verbose
signal_routing_layers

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
    if {$repair_mode eq "sizing" && [regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin]} {
        # Started again in the same session after DRT-1231, the router left 1,570 and 1,110 violations that
        # it did not clear (route_17's second round, tried twice). The second round is then dropped, and the
        # first round's database, parasitics and reports stand for this stage.
        puts "ECO: DRT-1231 at $pin in the second round, which is dropped: $input_stage stands as $output_stage"
        file copy -force $build_dir/$input_stage.odb $build_dir/$output_stage.odb
        file copy -force $build_dir/$input_stage.spef $build_dir/$output_stage.spef
        foreach report {setup.rpt hold.rpt electrical.rpt metrics.txt drc.rpt} {
            file copy -force $report_dir/${input_stage}_$report $report_dir/${output_stage}_$report
        }
        exit 0
    }
    incr attempts
    if {$attempts > 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin]} {
        error $message
    }
    # The router names the pin as the database does, with escaped brackets, and the timer without.
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL" && [llength [set found [get_pins -quiet $pin]]] == 1} {
        set inst [[sta::sta_to_db_pin $found] getInst]
    }
    if {$inst eq "NULL"} {
        error "ECO: no cell for pin $pin"
    }
    # The cell itself moves a site or two, with room kept on each side, so that its pins get access points,
    # and every cell that the legalizer moves for it loses its wires too. Freeing the wires around it alone
    # did not give the pin an access point in the run from a clean clone, nor in eco_4.
    set locations [dict create]
    foreach other [$block getInsts] {
        dict set locations [$other getName] [$other getLocation]
    }
    dpl::set_padding_inst $inst 2 2
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 2 * [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
    detailed_placement -max_displacement {10 2}
    set displaced 0
    foreach other [$block getInsts] {
        if {[dict get $locations [$other getName]] eq [$other getLocation]} continue
        incr displaced
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            dict set rerouted [$net getName] 1
        }
    }
    puts "ECO: $displaced cells moved to give [$inst getName] room"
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
    global_routing_layers
    global_route -congestion_report_file $report_dir/${output_stage}_congestion.rpt -verbose
    signal_routing_layers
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
puts "ECO: [detailed_route_num_drvs] routing violations, $others other nets rerouted by the router"

# The second extraction damages the wires as well, so the database is written before it.
write_db $build_dir/$output_stage.odb

# timing on the new wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/$output_stage.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$output_stage.spef
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_test_exceptions
report_stage $output_stage
