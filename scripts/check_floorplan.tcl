# Floorplan and scan targets of the placed ce_chain: DATABASE=X.odb openroad -exit scripts/check_floorplan.tcl

set utilization_range {48.0 54.0}
set routing_layer M6
set chain_count 8
set lockup_pattern DLLx1_*
set outer_memories {fakeregfile_64x64 fakeregfile_128x64}
set inner_memories {fakeram7_128x64}
set min_halo 1.0
# The row pins must stay in the partition's south-inner corner, beside the inner memory column.
set row_reach 40.0

set failures 0
proc verdict {name passed detail} {
    global failures
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

# A check that stops with an error fails.
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        verdict $name 0 "could not run: $message"
    }
}

set database build/ce_chain/place.odb
if {[info exists ::env(DATABASE)]} {
    set database $::env(DATABASE)
}
if {![file exists $database]} {
    puts "FAIL database: $database does not exist"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# the flow's own settings
source [file join [file dirname [info script]] ../flow/scripts/setup.tcl]

check settings {
    set problems {}
    if {$target_utilization > [lindex $utilization_range 1] / 100.0} {
        lappend problems "target_utilization $target_utilization"
    }
    if {$max_routing_layer ne $routing_layer} {
        lappend problems "max_routing_layer $max_routing_layer"
    }
    if {$scan_chains != $chain_count} {
        lappend problems "scan_chains $scan_chains"
    }
    if {![string match $lockup_pattern $lockup_cell]} {
        lappend problems "lockup_cell $lockup_cell"
    }
    verdict settings [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join $problems ", "] : "utilization $target_utilization, top layer $max_routing_layer, $scan_chains chains of $lockup_cell"}]
}

check utilization {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER}} continue
        set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
    }
    set percent [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
    lassign $utilization_range low high
    verdict utilization [expr {$percent >= $low && $percent <= $high}] \
        "[format %.1f $percent]% of the core in cells, taps and macros ($low to $high)"
}

check routing_layers {
    set tech [[ord::get_db] getTech]
    set top [[$tech findLayer $routing_layer] getRoutingLevel]
    set problems {}
    if {[$block getMaxRoutingLayer] != $top} {
        lappend problems "the database routes up to level [$block getMaxRoutingLayer]"
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top} {
                    lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
                    lappend problems "[$net getName] strap on [$layer getName]"
                    break
                }
            }
        }
    }
    verdict routing_layers [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 4] ", "] : "pins, straps and routing within M1 to $routing_layer"}]
}

check pin_sides {
    set problems {}
    set counts [dict create west 0 east 0 south 0]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set side [expr {[string match smp_* $name] ? "west" : [string match row_* $name] ? "south" : "east"}]
        set bpins [$bterm getBPins]
        if {![llength $bpins]} {
            lappend problems "$name has no pin"
            continue
        }
        foreach bpin $bpins {
            foreach box [$bpin getBoxes] {
                switch $side {
                    west { set on_edge [expr {[$box xMin] == [$die xMin]}] }
                    east { set on_edge [expr {[$box xMax] == [$die xMax]}] }
                    south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
                }
                if {!$on_edge} {
                    lappend problems "$name is not on the $side edge"
                }
            }
        }
        dict incr counts $side
    }
    verdict pin_sides [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 4] ", "] : "[dict get $counts west] smp_ pins west, [dict get $counts south] row_ pins south, [dict get $counts east] others east"}]
}

# Row pins on the south edge, in the stretch next to the inner (east) corner, in the order valid, ready,
# parity, data 0 to 127 counted from that corner, each on an M5 track, with no other pin between them.
check row_pins {
    set problems {}
    set expected [list row_valid row_ready row_parity]
    for {set bit 0} {$bit < 128} {incr bit} {
        lappend expected "row_data\[$bit\]"
    }
    set m5_offset [expr {round(0.012 * $dbu)}]
    set m5_pitch [expr {round(0.048 * $dbu)}]
    set distances {}
    foreach name $expected {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            lappend problems "$name is missing"
            continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName] ne "M5"} {
            lappend problems "$name is not on M5"
        }
        if {($x - $m5_offset) % $m5_pitch} {
            lappend problems "$name is off the M5 tracks at x [expr {double($x) / $dbu}]"
        }
        lappend distances [expr {[$die xMax] - $x}]
    }
    if {[llength $distances] == [llength $expected]} {
        if {$distances ne [lsort -integer -increasing $distances] || [llength [lsort -unique $distances]] != [llength $distances]} {
            lappend problems "row pins are not in order from the inner corner"
        }
        set far [expr {double([lindex $distances end]) / $dbu}]
        if {$far > $row_reach} {
            lappend problems "the last row pin is [format %.2f $far] um from the inner corner (at most $row_reach)"
        }
        # no other pin inside the row stretch
        set low [expr {[$die xMax] - [lindex $distances end]}]
        set high [expr {[$die xMax] - [lindex $distances 0]}]
        foreach bterm [$block getBTerms] {
            if {[string match row_* [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} continue
            foreach bpin [$bterm getBPins] {
                set box [$bpin getBBox]
                if {[$box yMin] == [$die yMin] && [$box xMax] >= $low && [$box xMin] <= $high} {
                    lappend problems "[$bterm getName] lies among the row pins"
                }
            }
        }
    }
    verdict row_pins [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 4] ", "] : "[llength $expected] row pins on M5 tracks, in order from the inner corner, the last [format %.2f $far] um from it"}]
}

check macros {
    set problems {}
    set count 0
    set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        incr count
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$master getName] in $outer_memories} {
            set flush [expr {[$box xMin] == [$core xMin]}]
            set column west
        } elseif {[$master getName] in $inner_memories} {
            set flush [expr {[$box xMax] == [$core xMax]}]
            set column east
        } else {
            lappend problems "$name is an unplanned [$master getName]"
            continue
        }
        if {!$flush} {
            lappend problems "$name is not flush with the $column core edge"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "$name is [$inst getPlacementStatus]"
        }
        # Every signal pin must lie on the side that faces the logic.
        set macro_middle [expr {([$box xMin] + [$box xMax]) / 2}]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
            if {($pin_x - $macro_middle) * ($core_middle - $macro_middle) <= 0} {
                lappend problems "$name ([$inst getOrient]) has pin [[$iterm getMTerm] getName] away from the logic"
                break
            }
        }
    }
    if {$count != 8} {
        lappend problems "$count memories, not 8"
    }
    verdict macros [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 4] ", "] : "$count memories flush in their columns, pins facing the logic"}]
}

check halos {
    set problems {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set halo [$inst getHalo]
        if {$halo eq "NULL"} {
            lappend problems "[$inst getName] has no halo"
            continue
        }
        foreach side [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
            if {$side < $min_halo * $dbu} {
                lappend problems "[$inst getName] has a halo side of [expr {double($side) / $dbu}] um"
                break
            }
        }
        set box [$inst getBBox]
        lappend boxes [list [$inst getName] [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                           [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
    # No row may reach into a memory or its halo.
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach keep_out $boxes {
            lassign $keep_out name x1 y1 x2 y2
            if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                lappend problems "row [$row getName] enters the keep-out of $name"
            }
        }
    }
    verdict halos [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 4] ", "] : "[llength $boxes] memories with halos of at least $min_halo um, no row inside"}]
}

# Scan links from a net, through buffers and inverters: SI pins of scan flops, D pins of lockup latches
# and scan_out ports.
proc links {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend found [list latch $inst]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

check scan_chains {
    set problems {}
    set lengths {}
    set in_chain [dict create]
    set flops 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            incr flops
        } elseif {[string match DFF* $master]} {
            lappend problems "[$inst getName] is a $master without scan"
        }
    }
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            lappend problems "scan_in\[$chain\] is missing or unconnected"
            continue
        }
        set next [links [$port getNet]]
        set length 0
        set ended 0
        while {1} {
            if {[llength $next] != 1} {
                lappend problems "chain $chain branches or breaks after $length flops ([llength $next] successors)"
                break
            }
            lassign [lindex $next 0] kind item
            if {$kind eq "flop"} {
                if {[dict exists $in_chain $item]} {
                    lappend problems "[$item getName] is in chains [dict get $in_chain $item] and $chain"
                    break
                }
                dict set in_chain $item $chain
                incr length
                set next [links [[$item findITerm QN] getNet]]
            } elseif {$kind eq "latch"} {
                if {![string match $lockup_pattern [[$item getMaster] getName]]} {
                    lappend problems "chain $chain ends in a [[$item getMaster] getName]"
                }
                set out [links [[$item findITerm Q] getNet]]
                if {$out ne [list [list port "scan_out\[$chain\]"]]} {
                    lappend problems "the lockup latch of chain $chain drives $out, not scan_out\[$chain\] alone"
                }
                set ended 1
                break
            } else {
                lappend problems "chain $chain reaches port $item without a lockup latch"
                break
            }
        }
        if {$ended && $length == 0} {
            lappend problems "chain $chain is empty"
        }
        lappend lengths $length
    }
    if {[dict size $in_chain] != $flops} {
        lappend problems "[expr {$flops - [dict size $in_chain]}] of $flops scan flops are in no chain"
    }
    verdict scan_chains [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 4] ", "] : "$chain_count chains of $lengths flops ($flops in all), each ending in a lockup latch"}]
}

exit [expr {$failures > 0}]
