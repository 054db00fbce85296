# ce_chain clock tree, port budgets on the tree, setup and hold repair
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_setup.tcl]
source [file join [file dirname [info script]] mirror.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]

load_stage place
set block [ord::get_db_block]
set_clock_wire_rc
set_scan_enable_exception

# memories off the tree
#
# The tree builder would put the eight memories on a macro tree of their own, clocked well apart from
# the flops that feed them. Their clock pins are taken off the net here and given buffers on the register
# tree once it is built.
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

# leaf groups
set leaves [build_clock_leaves [[$block findBTerm clk] getNet] $clock_gate_cell $clock_leaf_buffer $gate_fanout \
                $leaf_load $leaf_pin_cap $leaf_wire_cap]
global_connect
detailed_placement

# tree to the first level
#
# Only the root net is listed, so the builder buffers the nets above the first level and leaves each
# group's net to its gate or leaf buffer. Every first-level cell drives the same kind of load, so the
# tree is built without insertion delays.
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -apply_ndr none -repair_clock_nets \
    -no_insertion_delay -clk_nets clk

# The port drove the tree's root 64 um away, which gave the clock pin 42 fF in the partition's views
# and the top a slow wire into it. A buffer next to the pin takes that wire.
set port_net [[$block findBTerm clk] getNet]
set clock_input [odb::dbInst_create $block [[ord::get_db] findMaster $clock_input_buffer] clock_input_buffer]
set input_net [odb::dbNet_create $block clock_input]
$input_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $input_net
}
[$clock_input findITerm A] connect $port_net
[$clock_input findITerm Y] connect $input_net
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set input_width [[$clock_input getMaster] getWidth]
$clock_input setLocation [expr {[$pin_box xMin] - $input_width - round(2 * [$block getDbUnitsPerMicron])}] [$pin_box yMin]
$clock_input setPlacementStatus PLACED
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# memories, a buffer each
#
# Each memory gets a buffer of its own beside its clock pins. It is fed from the net above the first
# level that has a pin within memory_reach of it and whose arrival is closest to memory_advance plus
# memory_buffer_delay ahead of the flops' mean. No group's net then carries a memory's wire.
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
set first_level {}
foreach leaf $leaves {
    dict set first_level [$leaf getName] 1
}
set root [[$block findBTerm clk] getNet]
set candidates {}
set pending [list $root]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set points {}
    if {$net eq $root} {
        lappend points [center [$block findBTerm clk]]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend points [center $inst]
        if {[$iterm isOutputSignal]} continue
        if {![string match BUF* [[$inst getMaster] getName]] || [dict exists $first_level [$inst getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    lappend candidates [list $net $points [driver_arrival $net]]
}

set memories {}
foreach iterm $memory_clock_pins {
    dict lappend memories [[$iterm getInst] getName] $iterm
}
lassign [::clock_arrival::measure clk] name pins means
set target [expr {[dict get $means slow] - ($memory_advance + $memory_buffer_delay) * 1e-12}]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($memory_reach * $dbu)}]
set memory_master [[ord::get_db] findMaster $memory_clock_buffer]
set index 0
dict for {memory clock_pins} $memories {
    set xs {}
    set ys {}
    foreach iterm $clock_pins {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {[tcl::mathfunc::min {*}$xs] - [$memory_master getWidth] - 2 * $dbu}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set best ""
    set nearest ""
    foreach candidate $candidates {
        lassign $candidate net points arrival
        set distance [tcl::mathfunc::min {*}[lmap point $points {
            expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}
        }]]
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
    set buffer [odb::dbInst_create $block $memory_master memory_clock_$index]
    set memory_net [odb::dbNet_create $block memory_clock_net_$index]
    $memory_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $memory_net
    foreach iterm $clock_pins {
        $iterm connect $memory_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "CTS: $memory behind memory_clock_$index on [$net getName], [format %.1f [expr {$arrival * 1e12}]] ps at SS, [format %.1f [expr {$distance / double($dbu)}]] um away"
    incr index
}
detailed_placement

# The port budgets count from the registers' mean arrival, which exists only now.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_scan_enable_exception
estimate_parasitics -placement
detailed_placement

report_clock_skew -digits 1 > $report_dir/cts_skew.rpt
report_clock_latency -digits 1 > $report_dir/cts_latency.rpt
report_memory_clocks $report_dir/cts_memory_clocks.rpt
report_clock_groups $report_dir/cts_clock_groups.rpt
report_stage cts_tree

# setup at SS, then hold at FF with a margin
estimate_parasitics -placement
# The gates' copies share their enable nets, up to 92 gates on one. Repaired to the limit, four of them
# ended at 321 ps against 320 after hold repair (cts_dev run3), so repair keeps 2% below it.
repair_design -slew_margin 2
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
# Hold repair may not spend setup. Allowed to, it put five buffers on a Golay path's shared start
# (groute_5: -112.0 ps); what it leaves is repaired after routing.
repair_timing -hold -hold_margin $hold_margin
detailed_placement
mirror_cells $build_dir/cts_mirror
check_placement -verbose

global_connect
write_db $build_dir/cts.odb

estimate_parasitics -placement
report_stage cts
