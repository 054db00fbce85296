# desna_ce scan segments by location, sourced after global placement
#
# Each of the eight chains runs through the four partitions (linked in the netlist) and leaves u_chain2 at
# its scan_out pin. Its top segment starts at the flop nearest that pin, takes one vertical slice of the
# top's flops from south to north, and ends at the flop nearest the chain's scan_out port, followed by a
# lockup latch at the port.

set block [ord::get_db_block]
set db [ord::get_db]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {iterm} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$block makeNewNetName]]
        $iterm connect $net
    }
    return $net
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops [list $inst {*}[center $inst]]
    }
}
set total [llength $flops]
if {$total < $scan_chains} {
    error "only $total scan flops"
}

# The partition's lockup latch launches on the falling edge and the top's latch opens on it, so the
# half-cycle paths at both ends of a segment are kept short. Each segment gets the free flop nearest its
# entry pin and the one nearest its port, and the long runs between them are flop to flop.
proc take_nearest {x y} {
    global flops
    set best -1
    set best_distance 0
    set index 0
    foreach item $flops {
        set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    set item [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    return [lindex $item 0]
}

proc box_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set last_partition [$block findInst [lindex $instances 2]]
set entry_flops {}
set exit_flops {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend entry_flops [take_nearest {*}[box_center [[$last_partition findITerm "scan_out\[$chain\]"] getBBox]]]
    set port [$block findBTerm "scan_out\[$chain\]"]
    lappend exit_flops [take_nearest {*}[box_center [[lindex [$port getBPins] 0] getBBox]]]
}

# One slice of equal flop count for each chain, west to east. Within a slice the flops are taken in
# horizontal strips from south to north, alternately eastward and westward.
set strip [expr {round(5.4 * [$block getDbUnitsPerMicron])}]
set total [llength $flops]
set flops [lsort -integer -index 1 $flops]
set clock_net [port_net clk]
set lockup_master [$db findMaster $lockup_cell]
set report [open $report_dir/scan_chains.rpt w]
puts $report "chain length first last"
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $scan_chains}]
    set slice [lrange $flops $start [expr {$end - 1}]]
    set start $end
    set strips [dict create]
    foreach item $slice {
        dict lappend strips [expr {[lindex $item 2] / $strip}] $item
    }
    set order [list [lindex $entry_flops $chain]]
    set eastward 1
    foreach key [lsort -integer [dict keys $strips]] {
        set row [lsort -integer -index 1 [dict get $strips $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        set eastward [expr {!$eastward}]
        foreach item $row {
            lappend order [lindex $item 0]
        }
    }

    lappend order [lindex $exit_flops $chain]

    # from the last partition's scan_out to the first flop, each flop to the next
    set previous [output_net [$last_partition findITerm "scan_out\[$chain\]"]]
    foreach inst $order {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            error "[$inst getName] is already in a chain"
        }
        $si connect $previous
        set previous [output_net [$inst findITerm QN]]
    }

    # The lockup latch sits at the port and is clocked from the root, because the last flop may be
    # behind a FIFO entry's clock gate.
    set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect $clock_net
    set port [$block findBTerm "scan_out\[$chain\]"]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $latch setLocation [$pin_box xMin] [expr {[$core yMax] - [[$latch getMaster] getHeight]}]
    $latch setPlacementStatus PLACED

    # The RTL ties scan_out low. Move the port onto the latch and drop the tie if nothing else uses it.
    set tied [$port getNet]
    if {$tied ne "NULL"} {
        $port disconnect
        if {[llength [$tied getBTerms]] == 0} {
            set loads 0
            set ties {}
            foreach iterm [$tied getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend ties [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {$loads == 0} {
                foreach tie $ties {
                    odb::dbInst_destroy $tie
                }
                odb::dbNet_destroy $tied
            }
        }
    }
    set out [odb::dbNet_create $block "scan_chain_$chain"]
    [$latch findITerm Q] connect $out
    $port connect $out

    puts $report "$chain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
}
close $report
puts "Scan: [expr {$total + 2 * $scan_chains}] top flops in $scan_chains segments, each ending in $lockup_cell"

# scan_en tree
#
# repair_design would buffer a net of this fanout as one long chain, so the tree is built here by
# location: groups of at most enable_fanout loads under a BUFx4, and BUFx12f above.
proc location_groups {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [location_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [location_groups [lrange $sorted $half end] $limit]]
}

set enable_net [port_net scan_en]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        [$inst findITerm SE] connect $enable_net
    }
}
set loads {}
foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            # a partition's pin, at its place on the outline
            set box [$iterm getBBox]
            lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        } else {
            lappend loads [list $iterm {*}[center $inst]]
        }
    }
}
set buffers 0
set level 0
while {[llength $loads] > $enable_fanout} {
    set next {}
    set buffer_master [$db findMaster [lindex $enable_buffers [expr {min($level, 1)}]]]
    incr level
    foreach group [location_groups $loads $enable_fanout] {
        set xs [lmap item $group {lindex $item 1}]
        set ys [lmap item $group {lindex $item 2}]
        set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_$buffers"]
        set net [odb::dbNet_create $block "scan_enable_$buffers"]
        incr buffers
        foreach item $group {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $enable_net
        set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
        set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list [$buffer findITerm A] $x $y]
    }
    set loads $next
}
puts "Scan: scan_en drives [llength [$enable_net getITerms]] pins through $buffers buffers"

global_connect
