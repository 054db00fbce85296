# Floorplan targets of the placed desna_ce: DATABASE=X.odb openroad -exit scripts/check_top_floorplan.tcl

set partition ce_chain
set orientations {u_chain0 R0 u_chain1 R0 u_chain2 MY u_chain3 MY}
set positions {u_chain0 {west north} u_chain1 {west south} u_chain2 {east north} u_chain3 {east south}}
set channel_limit 12.0
set signal_layer M7
set partition_layer M6
set supply_layers {M8 M9}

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

proc summary {problems passed_text} {
    if {[llength $problems]} {
        set text [join [lrange $problems 0 4] ", "]
        if {[llength $problems] > 5} {
            append text " and [expr {[llength $problems] - 5}] more"
        }
        return $text
    }
    return $passed_text
}

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set database $project_dir/build/desna_ce/place.odb
if {[info exists ::env(DATABASE)]} {
    set database $::env(DATABASE)
}
if {![file exists $database]} {
    puts "FAIL database: $database does not exist"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc level {name} {
    global tech
    return [[$tech findLayer $name] getRoutingLevel]
}

# partition instances
set boxes [dict create]
check partitions {
    set problems {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $partition} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            lappend problems "$name is not placed"
            continue
        }
        dict set boxes $name [$inst getBBox]
    }
    foreach name [dict keys $orientations] {
        if {![dict exists $boxes $name]} {
            lappend problems "no placed $name"
        }
    }
    verdict partitions [expr {![llength $problems] && [dict size $boxes] == 4}] \
        [summary $problems "[dict size $boxes] placed instances of $partition"]
}

check orientations {
    set problems {}
    set found {}
    dict for {name orient} $orientations {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend problems "no $name"
            continue
        }
        lappend found "$name [$inst getOrient]"
        if {[$inst getOrient] ne $orient} {
            lappend problems "$name is [$inst getOrient], not $orient"
        }
    }
    verdict orientations [expr {![llength $problems]}] [summary $problems [join $found ", "]]
}

# Each instance sits in its quadrant: west of its eastern neighbour and north of its southern one.
check quadrants {
    set problems {}
    dict for {name place} $positions {
        lassign $place side level
        dict set at $side $level $name
    }
    foreach level {north south} {
        set west [dict get $at west $level]
        set east [dict get $at east $level]
        if {[[dict get $boxes $west] xMax] > [[dict get $boxes $east] xMin]} {
            lappend problems "$west is not west of $east"
        }
    }
    foreach side {west east} {
        set north [dict get $at $side north]
        set south [dict get $at $side south]
        if {[[dict get $boxes $north] yMin] < [[dict get $boxes $south] yMax]} {
            lappend problems "$north is not north of $south"
        }
    }
    verdict quadrants [expr {![llength $problems]}] \
        [summary $problems "u_chain0 north-west, u_chain1 south-west, u_chain2 north-east, u_chain3 south-east"]
}

# Two partitions face each other across a channel when their outlines overlap along one axis.
check channels {
    set names [lsort [dict keys $boxes]]
    set count 0
    foreach first $names {
        foreach second $names {
            if {[string compare $first $second] >= 0} continue
            set a [dict get $boxes $first]
            set b [dict get $boxes $second]
            set across_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
            set across_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
            if {$across_x > 0 && $across_y > 0} {
                verdict "channel $first $second" 0 "the outlines overlap"
                incr count
                continue
            }
            if {$across_y > 0} {
                set width [microns [expr {-$across_x}]]
                set direction "east-west"
            } elseif {$across_x > 0} {
                set width [microns [expr {-$across_y}]]
                set direction "north-south"
            } else {
                continue
            }
            incr count
            verdict "channel $first $second" [expr {$width <= $channel_limit + 1e-6}] \
                "[format %.3f $width] um $direction (limit [format %.0f $channel_limit] um)"
        }
    }
    if {$count != 4} {
        verdict channels 0 "$count channels between partitions, 4 expected"
    }
}

# Port edges from the table of top ports in doc/interface.rst. A name such as "chain1_data, _valid"
# stands for chain1_data and chain1_valid.
proc interface_edges {path} {
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    set start [lsearch -exact $lines "Top ports"]
    if {$start < 0} {
        error "no section Top ports in $path"
    }
    set borders {}
    for {set index $start} {$index < [llength $lines]} {incr index} {
        if {[regexp {^=+( +=+)+$} [lindex $lines $index]]} {
            lappend borders $index
            if {[llength $borders] == 3} break
        }
    }
    if {[llength $borders] != 3} {
        error "the table of top ports in $path has no end"
    }
    set columns {}
    foreach range [regexp -all -inline -indices {=+} [lindex $lines [lindex $borders 0]]] {
        lappend columns $range
    }
    set header [lindex $lines [expr {[lindex $borders 0] + 1}]]
    set port_column -1
    set edge_column -1
    for {set index 0} {$index < [llength $columns]} {incr index} {
        set title [string trim [string range $header {*}[lindex $columns $index]]]
        if {$title eq "port"} {
            set port_column $index
        } elseif {$title eq "edge"} {
            set edge_column $index
        }
    }
    if {$port_column < 0 || $edge_column < 0} {
        error "the table of top ports has no port or edge column"
    }
    set edges [dict create]
    for {set index [expr {[lindex $borders 1] + 1}]} {$index < [lindex $borders 2]} {incr index} {
        set line [lindex $lines $index]
        set names [string trim [string range $line {*}[lindex $columns $port_column]]]
        set edge [string trim [string range $line {*}[lindex $columns $edge_column]]]
        set first [lindex [split $names ","] 0]
        regexp {^([a-z0-9]+)_} $first -> prefix
        foreach name [split $names ","] {
            set name [string trim $name]
            if {[string match _* $name]} {
                set name $prefix$name
            }
            dict set edges $name $edge
        }
    }
    return $edges
}

check port_sides {
    set edges [interface_edges $project_dir/doc/interface.rst]
    set problems {}
    set counts [dict create north 0 south 0 east 0 west 0]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        regsub {\[[0-9]+\]$} $name {} base
        if {![dict exists $edges $base]} {
            lappend problems "$name is not in the interface table"
            continue
        }
        set expected [dict get $edges $base]
        set bpins [$bterm getBPins]
        if {![llength $bpins]} {
            lappend problems "$name has no pin"
            continue
        }
        foreach bpin $bpins {
            foreach box [$bpin getBoxes] {
                set sides {}
                if {[$box xMin] == [$die xMin]} { lappend sides west }
                if {[$box xMax] == [$die xMax]} { lappend sides east }
                if {[$box yMin] == [$die yMin]} { lappend sides south }
                if {[$box yMax] == [$die yMax]} { lappend sides north }
                if {$sides ne [list $expected]} {
                    lappend problems "$name on [expr {[llength $sides] ? [join $sides /] : "no edge"}], not $expected"
                } else {
                    dict incr counts $expected
                }
            }
        }
    }
    verdict port_sides [expr {![llength $problems]}] \
        [summary $problems "[dict get $counts north] north, [dict get $counts south] south, [dict get $counts west] west, [dict get $counts east] east, as doc/interface.rst lists them"]
}

# signal routing on M1 to M7, and nothing of the partition above M6
check routing_layers {
    set top [level $signal_layer]
    set problems {}
    if {[$block getMaxRoutingLayer] != $top} {
        lappend problems "the database routes up to level [$block getMaxRoutingLayer]"
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top} {
                    lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        foreach shape [odb::dbWire_getShapes $wire] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
                lappend problems "[$net getName] on [$layer getName]"
                break
            }
        }
    }
    set master [[ord::get_db] findMaster $partition]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > [level $partition_layer]} {
                    lappend problems "$partition pin [$mterm getName] on [$layer getName]"
                }
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > [level $partition_layer]} {
            lappend problems "$partition obstruction on [$layer getName]"
            break
        }
    }
    verdict routing_layers [expr {![llength $problems]}] \
        [summary $problems "signals on M1 to $signal_layer, $partition on M1 to $partition_layer"]
}

# The grid's top straps are on M8 and M9 and the block's supply pins on the highest of them.
check supplies {
    set problems {}
    set found {}
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            lappend problems "no net $name"
            continue
        }
        set layers {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
        foreach layer $supply_layers {
            if {$layer ni $layers} {
                lappend problems "$name has no strap on $layer"
            }
        }
        set pin_layers {}
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL"} {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend pin_layers [[$box getTechLayer] getName]
                }
            }
        }
        set pin_layers [lsort -unique $pin_layers]
        if {$pin_layers ne [list [lindex $supply_layers end]]} {
            lappend problems "$name pins on [expr {[llength $pin_layers] ? [join $pin_layers /] : "no layer"}]"
        }
        lappend found "$name straps on [join [lsort -unique $layers] /], pins on [join $pin_layers /]"
    }
    verdict supplies [expr {![llength $problems]}] [summary $problems [join $found "; "]]
}

# Every signal pin of every partition, at each of the four positions, on a top routing track: the
# centre of a pin on a vertical layer on one of the layer's x tracks, on a horizontal layer on a y track.
proc on_grid {value grids} {
    foreach {origin count step} $grids {
        if {$value >= $origin && $value <= $origin + ($count - 1) * $step && ($value - $origin) % $step == 0} {
            return 1
        }
    }
    return 0
}

check pin_tracks {
    set problems {}
    set counted 0
    foreach name [dict keys $orientations] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend problems "$name is missing"
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    set layer [$geometry getTechLayer]
                    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                    set grid [$block findTrackGrid $layer]
                    if {$grid eq "NULL"} {
                        lappend problems "no tracks on [$layer getName]"
                        continue
                    }
                    # the shape's centre in the top's coordinates
                    set outline [$inst getBBox]
                    set local_x [expr {([$geometry xMin] + [$geometry xMax]) / 2}]
                    set local_y [expr {([$geometry yMin] + [$geometry yMax]) / 2}]
                    switch [$inst getOrient] {
                        R0 { set top_x [expr {[$outline xMin] + $local_x}] }
                        MY { set top_x [expr {[$outline xMax] - $local_x}] }
                        default { error "$name is [$inst getOrient]" }
                    }
                    set top_y [expr {[$outline yMin] + $local_y}]
                    if {[$layer getDirection] eq "VERTICAL"} {
                        set centre $top_x
                        set grids {}
                        for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
                            lappend grids {*}[$grid getGridPatternX $index]
                        }
                    } else {
                        set centre $top_y
                        set grids {}
                        for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
                            lappend grids {*}[$grid getGridPatternY $index]
                        }
                    }
                    if {![on_grid $centre $grids]} {
                        lappend problems "$name/[[$iterm getMTerm] getName] ([$inst getOrient]) is off the [$layer getName] tracks at [microns $centre] um"
                    }
                    incr counted
                }
            }
        }
    }
    verdict pin_tracks [expr {![llength $problems]}] \
        [summary $problems "$counted pin shapes of the four partitions on top tracks, in R0 and MY"]
}

# Row pins on each partition's south edge in the same order from the inner corner at every position:
# the distance of each row pin from the instance's inner edge is the same in all four.
check row_pin_order {
    set problems {}
    set reference {}
    foreach name [dict keys $orientations] {
        set inst [$block findInst $name]
        set box [$inst getBBox]
        set west [expr {[lindex [dict get $positions $name] 0] eq "west"}]
        set inner [expr {$west ? [$box xMax] : [$box xMin]}]
        set distances {}
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![string match row_* $pin]} continue
            set pin_box [$iterm getBBox]
            if {[$pin_box yMin] != [$box yMin]} {
                lappend problems "$name/$pin is not on the south edge"
            }
            lappend distances $pin [expr {abs(([$pin_box xMin] + [$pin_box xMax]) / 2 - $inner)}]
        }
        set distances [lsort -stride 2 -index 0 $distances]
        if {![llength $distances]} {
            lappend problems "$name has no row pins"
        } elseif {![llength $reference]} {
            set reference $distances
        } elseif {$distances ne $reference} {
            lappend problems "$name's row pins lie at other distances from its inner edge than [lindex [dict keys $orientations] 0]'s"
        }
    }
    verdict row_pin_order [expr {![llength $problems]}] \
        [summary $problems "[expr {[llength $reference] / 2}] row pins on the south edge of each partition, at the same distances from its inner corner in all four"]
}

exit [expr {$failures > 0}]
