# ce_chain clock tree, port budgets on the tree, setup and hold repair
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_setup.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]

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
split_clock_gates $gate_fanout
global_connect
detailed_placement

# register tree
#
# By default the tree builder puts the 461 ungated flops on a tree of their own behind four delay
# buffers, to match what it expects of the gates' subtrees, and they came out 72 ps behind the gated
# flops that they feed (row_shift into row_data, -80.8 ps at final_2).
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -apply_ndr none -repair_clock_nets \
    -no_insertion_delay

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
# Hold repair may not spend setup. Allowed to, it put five buffers on a Golay path's shared start
# (groute_5: -112.0 ps); what it leaves is repaired after routing.
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_db $build_dir/cts.odb

estimate_parasitics -placement
report_stage cts
