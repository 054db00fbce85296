# ce_chain scan chains by location, sourced after global placement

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

proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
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

# One chain for each horizontal band of equal flop count, south to north. A chain runs west along the
# lower half of its band and back east along the upper half, so it starts and ends near the scan pins.
set flops [lsort -integer -index 2 $flops]

set lockup_master [$db findMaster $lockup_cell]
set report [open $report_dir/scan_chains.rpt w]
puts $report "chain length first last"
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $scan_chains}]
    set band [lrange $flops $start [expr {$end - 1}]]
    set start $end
    set half [expr {[llength $band] / 2}]
    set westward [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set eastward [lsort -integer -index 1 [lrange $band $half end]]
    set order {}
    foreach item [concat $westward $eastward] {
        lappend order [lindex $item 0]
    }

    # scan_in to the first flop, each flop to the next
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            error "[$inst getName] is already in a chain"
        }
        $si connect $previous
        set previous [output_net $inst QN]
    }

    # The lockup latch holds the last bit for half a cycle, so the next chain may be clocked later.
    # It launches on the falling edge, so it sits at the scan_out pin.
    set last [lindex $order end]
    set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    set port [$block findBTerm "scan_out\[$chain\]"]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    $latch setLocation [expr {[[$block getCoreArea] xMax] - [[$latch getMaster] getWidth]}] [$pin_box yMin]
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

    puts $report "$chain [llength $order] [[lindex $order 0] getName] [$last getName]"
}
close $report
puts "Scan: $total flops in $scan_chains chains, each ending in $lockup_cell"

# scan_en tree
#
# repair_design buffers a net of this fanout as a chain, over a nanosecond long, so the tree is built
# here. The loads are halved across the longer side until no group exceeds enable_fanout, a buffer at
# each group's centre drives it (a BUFx4 for flops, a BUFx12f above), and the buffers are grouped the same
# way, level by level.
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
set loads {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        [$inst findITerm SE] connect $enable_net
    }
}
foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads [list $iterm {*}[center [$iterm getInst]]]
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
        # Buffer and net names differ, because a Verilog netlist cannot give one name to both.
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
