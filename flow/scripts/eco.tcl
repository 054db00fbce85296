# ce_chain timing repair on the extracted routed layout, and rerouting of the nets it changed
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_setup.tcl]

set ::clock_tree_built 1
load_stage route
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
write_spef $build_dir/route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/route.spef
}
# The timer keeps the SPEF, and the database drops the network, which would be stale after repair.
$block destroyParasitics [$block getNets]

read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_scan_enable_exception
report_stage eco_before_repair

# Setup at SS only changes threshold voltages and sizes, and swaps no pins. While the nets have wires,
# repair takes the design as routed and estimates nothing, so a resized cell keeps the extracted parasitics
# of its nets. A pin swap, buffer or clone would leave the nets it changes with none, and buffering builds
# its trees from global routes that the routed database does not hold (RSZ-0074). Repair on a routed
# design also needs the global router started, or the first resize crashes.
global_route -start_incremental
repair_timing -setup -sequence "vt_swap,sizeup" -skip_pin_swap -verbose
global_route -end_incremental

# Hold at FF runs with the wires removed, so that repair estimates the nets it splits from placement. The
# other nets keep their extracted parasitics, and setup is not allowed to get worse.
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
est::set_parasitics_src placement
repair_timing -hold -hold_margin $hold_margin -verbose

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
global_route -congestion_report_file $report_dir/eco_congestion.rpt -verbose

# incremental detailed route
detailed_route -output_drc $report_dir/eco_drc.rpt -output_maze $build_dir/eco_maze.log \
    -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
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
write_db $build_dir/eco.odb

# timing on the new wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco.spef
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_scan_enable_exception
report_stage eco
