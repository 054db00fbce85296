# desna_ce clock trees by branch, balanced against the partitions' insertion delay, and repair
source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]

# tree settings
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_cluster_diameter 20
set clock_buffer_distance 30
set gate_fanout 32
set gate_cluster_size 8

load_stage place
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# partition insertion delay
set partition_insertion [partition_insertion]
puts "CTS: partition insertion delay [format %.1f $partition_insertion] ps at the slow corner"

# branches
#
# The clock port feeds three root buffers under its pin: one for the four partitions, one for the clock
# gates and one for every other clk sink of the top (flops and lockup latches). Each branch can then be
# delayed on its own, with a chain of a few buffers at most, so that the chains track the partitions' own
# tree at every corner. The tree builder treats clock gates as macros and gives them a tree apart from
# the registers, which left the gated flops 54 ps behind the ungated ones on one root (cts_8). The AXI
# clock gets a root buffer under its pin too.
proc net_of_port {name} {
    global block
    return [[$block findBTerm $name] getNet]
}

proc root_buffer {name input x y} {
    global block db clock_root_buffer
    set buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] $name]
    # A Verilog netlist cannot hold an instance and a net of one name.
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

proc below_pin {port} {
    global block dbu
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    return [list [$box xMin] [expr {[[$block getDieArea] yMax] - 4 * $dbu}]]
}

set clock_net [net_of_port clk]
set axi_net [net_of_port aclk]

# clock gates split by location
#
# Each FIFO entry's gate drove 129 flops spread along a band, and its tree's long wires, whose delay
# does not shrink at FF, put a gated flop at 694 ps there against 381 ps for an ungated one that was
# balanced with it at SS (cts_9).
split_clock_gates $gate_fanout
detailed_placement -max_displacement $legalize_reach

# regional roots
#
# Over the partitions the tree builder has no rows for its buffers. A tree over the whole die left a
# BUFx8 driving 97 fF of wire to a leaf 588 ps away at FF (cts_12), and such wires do not shrink with the
# corner. Each band (north, channel, south) therefore gets its own roots, one for its flops and latches
# and one for its clock gates, placed amid their sinks, so that its tree stays inside the band. A root
# buffer under the pin feeds them, and the partitions get a root where the spine crosses the channel.
set chain0 [[$block findInst u_chain0] getBBox]
set chain1 [[$block findInst u_chain1] getBBox]
proc band_of {y} {
    global chain0 chain1
    if {$y < [$chain1 yMax]} {
        return south
    } elseif {$y > [$chain0 yMin]} {
        return north
    }
    return channel
}

# The tree builder gives each clock gate's net a tree of its own, so the gated nets are passed to it with
# the rest, and the flops are remembered by name to be measured by group. The timer names them without
# the escapes that the database keeps.
set gates {}
set gated_nets {}
set flop_group [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    lappend gates $inst
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    lappend gated_nets [$net getName]
    set band [band_of [lindex [center $inst] 1]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            dict set flop_group [string map {\\ ""} [[$iterm getInst] getName]] "$band gates"
        }
    }
}

set top_root [root_buffer clock_root $clock_net {*}[below_pin clk]]
set crossing_x [expr {([$chain0 xMax] + [[[$block findInst u_chain2] getBBox] xMin]) / 2}]
set crossing_y [expr {([$chain1 yMax] + [$chain0 yMin]) / 2}]
set partition_net [root_buffer clock_partitions $top_root $crossing_x $crossing_y]
set region_sinks [dict create]
set partition_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] eq "clock_root"} continue
    $iterm disconnect
    if {[[$inst getMaster] isBlock]} {
        lappend partition_pins $iterm
        continue
    }
    set band [band_of [lindex [center $inst] 1]]
    set kind [expr {$inst in $gates ? "gates" : "flops"}]
    dict lappend region_sinks "$band $kind" $iterm
    if {$kind eq "flops"} {
        dict set flop_group [string map {\\ ""} [$inst getName]] "$band flops"
    }
}
# The partitions' clock pins sit halfway up the spine, where the tree builder can put no buffer, and its
# tree gave u_chain0's pin 418 ps and u_chain1's 241 ps, so the half-cycle scan path between them failed
# by 169 ps (cts_13). Each pin gets a buffer of its own at the spine's edge of the channel instead, all
# four alike.
foreach iterm $partition_pins {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set y [expr {[$box yMin] > $crossing_y ? [$chain0 yMin] - 2 * $dbu : [$chain1 yMax] + $dbu}]
    set x [expr {[$inst getOrient] eq "R0" ? [$box xMax] - 4 * $dbu : [$box xMin] + $dbu}]
    $iterm connect [root_buffer clock_[$inst getName] $partition_net $x $y]
}

set region_nets {}
set branches {clock_partitions partition_latency}
dict for {region iterms} $region_sinks {
    lassign $region band kind
    set xs [lmap iterm $iterms {lindex [center [$iterm getInst]] 0}]
    set ys [lmap iterm $iterms {lindex [center [$iterm getInst]] 1}]
    set name "clock_${band}_$kind"
    set net [root_buffer $name $top_root [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    foreach iterm $iterms {
        $iterm connect $net
    }
    lappend region_nets [$net getName]
    lappend branches $name [list register_latency $region]
    puts "CTS: $name drives [llength $iterms] sinks"
}
set axi_core_net [root_buffer clock_axi $axi_net {*}[below_pin aclk]]
foreach iterm [$axi_net getITerms] {
    if {[[$iterm getInst] getName] eq "clock_axi"} continue
    $iterm disconnect
    $iterm connect $axi_core_net
}
puts "CTS: [llength $instances] partitions, [llength $gates] clock gates, [dict size $region_sinks] regional roots"

# The spine has no rows, but the tree builder only avoids macros and placement blockages. Its buffers
# there were legalized into the channel, one of them 160 um from the gates that it drove (cts_10), so
# the spine is blocked for the tree.
set chain2 [[$block findInst u_chain2] getBBox]
foreach {bottom top} [list [$chain1 yMin] [$chain1 yMax] [$chain0 yMin] [$chain0 yMax]] {
    odb::dbBlockage_create $block [$chain0 xMax] $bottom [$chain2 xMin] $top
}

# clock trees
# The tree builder splits -clk_nets at spaces and looks up each name as it stands, so the names, which
# keep the escaped brackets of synthesis, are joined rather than passed as a Tcl list.
set tree_nets [join [concat $region_nets $gated_nets [$axi_core_net getName]] " "]
# Without obstruction awareness, leaf clusters reach across the partitions: one BUFx8 drove nine flops
# spread over 110 x 145 um, with 163 ps of wire to the farthest. The trunks from the north edge to the
# south band need repeaters too, or a 66 fF wire adds 200 ps that the fast corner does not shrink.
# The tree builder takes clock gates for macros and clusters them on settings of their own, and with
# its defaults one BUFx8 drove 88 fF of wire to gate copies, 244 ps at FF (cts_10).
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr none -clk_nets $tree_nets \
    -obstruction_aware -balance_levels -sink_clustering_enable -sink_clustering_max_diameter $clock_cluster_diameter \
    -macro_clustering_max_diameter $clock_cluster_diameter -macro_clustering_size $gate_cluster_size \
    -distance_between_buffers $clock_buffer_distance -no_insertion_delay
set_propagated_clock [all_clocks]
detailed_placement -max_displacement $legalize_reach
estimate_parasitics -placement

# balance
#
# The partitions' registers see the clock at their pin plus the insertion delay. Every branch that is
# early against the latest one gets a chain of buffers in front of its root buffer, sized from the delay
# of a first one. The AXI registers trade data with the core clock's over one core cycle, so their tree
# then ends with the mean of the core's.
set ::clock_tree_built 1

proc pin_latency {pin_name} {
    # arrivals are searched only on demand
    sta::worst_slack_cmd max
    set pin [get_pins $pin_name]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [sta::time_sta_ui [dict get $arrivals clk slow]]
}

proc partition_latency {} {
    global instances partition_insertion
    set sum 0.0
    foreach name $instances {
        set sum [expr {$sum + [pin_latency $name/clk]}]
    }
    return [expr {$sum / [llength $instances] + $partition_insertion}]
}

# mean latency of one group of the top's clk registers
proc register_latency {group {corner slow}} {
    global flop_group
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    set sum 0.0
    set count 0
    dict for {pin corners} [dict get $all clk] {
        set name [file dirname [sta::get_full_name $pin]]
        set own [expr {[dict exists $flop_group $name] ? [dict get $flop_group $name] : "other"}]
        if {$own ne $group} continue
        set sum [expr {$sum + [dict get $corners $corner]}]
        incr count
    }
    return [sta::time_sta_ui [expr {$sum / $count}]]
}

proc top_latency {} {
    return [mean_clock_arrival clk slow]
}

proc axi_latency {} {
    return [mean_clock_arrival aclk slow]
}

set delay_count 0
proc delay_branch {root count} {
    global block db delay_count legalize_reach
    set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
    set input [$root findITerm A]
    set source [$input getNet]
    set location [$root getLocation]
    $input disconnect
    for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $block $buffer_master "clock_delay_$delay_count"]
        set net [odb::dbNet_create $block "clock_delay_net_$delay_count"]
        incr delay_count
        $net setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        set source $net
    }
    $input connect $source
    detailed_placement -max_displacement $legalize_reach
    estimate_parasitics -placement
}

# Delays the branch under root until the latency that measure gives reaches target. A buffer's delay
# depends on its place in the chain, so the chain grows in steps and is measured after each.
proc delay_until {root measure target} {
    set early [expr {$target - [{*}$measure]}]
    puts "CTS: [$root getName] is [format %.1f $early] ps early"
    set step 0.0
    for {set round 0} {$round < 6 && $early > 10} {incr round} {
        set before [{*}$measure]
        set count [expr {$step > 0 ? max(1, int($early / $step)) : 1}]
        delay_branch $root $count
        set step [expr {([{*}$measure] - $before) / $count}]
        set early [expr {$target - [{*}$measure]}]
        puts "CTS: [$root getName] gets $count delay buffers of [format %.1f $step] ps, [format %.1f $early] ps to go"
        if {$step <= 0} break
    }
}

proc report_branches {} {
    global branches
    set figures {}
    foreach {root measure} $branches {
        if {$root eq "clock_partitions"} {
            lappend figures "partitions [format %.1f [partition_latency]] ps"
        } else {
            lappend figures "[lindex $measure 1] [format %.1f [{*}$measure]] / [format %.1f [{*}$measure fast]] ps"
        }
    }
    lappend figures "AXI [format %.1f [axi_latency]] / [format %.1f [mean_clock_arrival aclk fast]] ps"
    puts "CTS: at SS / FF [join $figures {, }]"
}

report_branches
set target 0.0
foreach {root measure} $branches {
    set target [expr {max($target, [{*}$measure])}]
}
foreach {root measure} $branches {
    delay_until [$block findInst $root] $measure $target
}
delay_until [$block findInst clock_axi] axi_latency [top_latency]
report_branches
write_db $build_dir/cts_tree.odb

# The tree's cells are fixed before repair. The legalizer had moved leaf buffers aside for hold buffers in
# the crowded south band, which changed the arrivals that hold repair had worked from (cts_11).
foreach inst [$block getInsts] {
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        $inst setPlacementStatus FIRM
    }
}

# Port budgets count from the mean arrival, so the constraints are read again now that the tree exists.
read_sdc $sdc_file
set_test_exceptions
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold repair
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
# Hold repair that reaches its buffer limit stops with an error. The stage then goes on with what is left,
# which the reports below and sign-off show.
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 50} message]} {
    puts "CTS: hold repair stopped: $message"
}
detailed_placement -max_displacement $legalize_reach
check_placement -verbose
global_connect
write_db $build_dir/cts.odb

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 \
    > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 \
    > $report_dir/cts_hold.rpt
report_clock_skew -digits 1 > $report_dir/cts_skew.rpt
set metrics [open $report_dir/cts_metrics.txt w]
puts $metrics "partition_insertion_ps [format %.1f $partition_insertion]"
puts $metrics "top_latency_ps [format %.1f [top_latency]]"
foreach {root measure} $branches {
    if {$root ne "clock_partitions"} {
        puts $metrics "[string map {clock_ ""} $root]_latency_ps [format %.1f [{*}$measure]]"
    }
}
puts $metrics "partition_latency_ps [format %.1f [partition_latency]]"
puts $metrics "axi_latency_ps [format %.1f [axi_latency]]"
puts $metrics "delay_buffers $delay_count"
puts $metrics "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $metrics "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $metrics "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
close $metrics
