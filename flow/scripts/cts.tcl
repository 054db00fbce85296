# ce_chain clock tree, port budgets on the tree, setup and hold repair
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_setup.tcl]

load_stage place
set block [ord::get_db_block]
set_clock_wire_rc
set_scan_enable_exception

# memories off the tree
#
# The tree builder would put the eight memories on a macro tree of their own, clocked well apart from
# the flops that feed them. Their clock pins are taken off the net here and joined to the register tree
# once it is built.
set memory_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        lappend memory_clock_pins $iterm
        $iterm disconnect
    }
}
puts "CTS: [llength $memory_clock_pins] memory clock pins held off the tree"

# clock gates split by location
#
# A gate that drives a thousand flops sits at the top of a deep subtree, so it is clocked some 180 ps
# ahead of its flops and its enable loses that much setup. Each gate is cloned until no copy drives
# more than gate_fanout sinks, and each copy is placed at the centre of its own group.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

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

proc move_to_center {inst group} {
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setPlacementStatus PLACED
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set clones 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend sinks [list $iterm {*}[center [$iterm getInst]]]
        }
    }
    if {[llength $sinks] <= $gate_fanout} continue
    set groups [location_groups $sinks $gate_fanout]
    move_to_center $gate [lindex $groups 0]
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_$index"]
        [$clone findITerm GCLK] connect $net
        foreach item $group {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $net
        }
        move_to_center $clone $group
        incr clones
    }
}
puts "CTS: [llength $gates] clock gates, $clones copies added"
global_connect
detailed_placement

# register tree
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# memories on the register tree
#
# Each memory is joined to the net of the ungated tree near it whose arrival is closest to memory_advance
# ahead of the flops' mean. Its inputs then gain that much hold margin against their 50 ps
# requirement, and the flops that read it gain the same in setup.
proc driver_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set times [::clock_arrival::at_vertex [lindex [[get_pins [$iterm getName]] vertices] 0] rise]
            if {[dict exists $times clk slow]} {
                return [dict get $times clk slow]
            }
        }
    }
    return 0.0
}

sta::worst_slack_cmd max
set root [[$block findBTerm clk] getNet]
set candidates {}
set pending [list $root]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [expr {$net eq $root ? [list [[$block findBTerm clk] getBBox]] : {}}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver [list [$inst getBBox]]
            continue
        }
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    set box [lindex $driver 0]
    lappend candidates [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                            [driver_arrival $net]]
}

lassign [::clock_arrival::measure clk] name pins means
set target [expr {[dict get $means slow] - $memory_advance * 1e-12}]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($memory_reach * $dbu)}]
foreach iterm $memory_clock_pins {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set nearest ""
    foreach candidate $candidates {
        lassign $candidate net net_x net_y arrival
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $net $arrival]
        }
        if {$distance > $reach} continue
        set offset [expr {abs($arrival - $target)}]
        if {$best eq "" || $offset < [lindex $best 0]} {
            set best [list $offset $net $arrival $distance]
        }
    }
    if {$best eq ""} {
        lassign $nearest distance net arrival
    } else {
        lassign $best offset net arrival distance
    }
    $iterm connect $net
    puts "CTS: [$iterm getName] on [$net getName], [format %.1f [expr {$arrival * 1e12}]] ps at SS, [format %.1f [expr {$distance / double($dbu)}]] um away"
}

# The port budgets count from the registers' mean arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_scan_enable_exception
estimate_parasitics -placement
detailed_placement

report_clock_skew -digits 1 > $report_dir/cts_skew.rpt
report_clock_latency -digits 1 > $report_dir/cts_latency.rpt
report_memory_clocks $report_dir/cts_memory_clocks.rpt
report_stage cts_tree

# setup at SS, then hold at FF with a margin
estimate_parasitics -placement
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_db $build_dir/cts.odb

estimate_parasitics -placement
report_stage cts
