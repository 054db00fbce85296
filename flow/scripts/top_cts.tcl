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
    set net [odb::dbNet_create $block $name]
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

# The tree builder gives each clock gate's net a tree of its own, so the gated nets are passed to it with
# the rest, and the gated flops are remembered by name to be measured as a group. The timer names them
# without the escapes that the database keeps.
set gates {}
set gated_nets {}
set flop_group [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    lappend gates $inst
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    lappend gated_nets [$net getName]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            dict set flop_group [string map {\\ ""} [[$iterm getInst] getName]] gated
        }
    }
}

# An unbuffered port net from the north edge to the channel put the partitions' pins at 390 ps (cts_8), so
# every root sits under the pin and the tree builder buffers the way down.
set partition_net [root_buffer clock_partitions $clock_net {*}[below_pin clk]]
set gate_net [root_buffer clock_gates $clock_net {*}[below_pin clk]]
set core_net [root_buffer clock_core $clock_net {*}[below_pin clk]]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] in {clock_partitions clock_gates clock_core}} continue
    $iterm disconnect
    if {[[$inst getMaster] isBlock]} {
        $iterm connect $partition_net
    } elseif {$inst in $gates} {
        $iterm connect $gate_net
    } else {
        $iterm connect $core_net
    }
}
set axi_core_net [root_buffer clock_axi $axi_net {*}[below_pin aclk]]
foreach iterm [$axi_net getITerms] {
    if {[[$iterm getInst] getName] eq "clock_axi"} continue
    $iterm disconnect
    $iterm connect $axi_core_net
}
puts "CTS: [llength $instances] partitions, [llength $gates] clock gates, [expr {[llength [$core_net getITerms]] - 1}] sinks on the top's tree"

# The spine has no rows, but the tree builder only avoids macros and placement blockages. Its buffers
# there were legalized into the channel, one of them 160 um from the gates that it drove (cts_10), so
# the spine is blocked for the tree.
set chain0 [[$block findInst u_chain0] getBBox]
set chain1 [[$block findInst u_chain1] getBBox]
set chain2 [[$block findInst u_chain2] getBBox]
foreach {bottom top} [list [$chain1 yMin] [$chain1 yMax] [$chain0 yMin] [$chain0 yMax]] {
    odb::dbBlockage_create $block [$chain0 xMax] $bottom [$chain2 xMin] $top
}

# clock trees
# The tree builder splits -clk_nets at spaces and looks up each name as it stands, so the names, which
# keep the escaped brackets of synthesis, are joined rather than passed as a Tcl list.
set tree_nets [join [concat [$core_net getName] [$gate_net getName] $gated_nets [$partition_net getName] \
    [$axi_core_net getName]] " "]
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

# mean latency of one group of the top's clk registers at the slow corner
proc register_latency {group} {
    global flop_group
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    set sum 0.0
    set count 0
    dict for {pin corners} [dict get $all clk] {
        set name [file dirname [sta::get_full_name $pin]]
        set own [expr {[dict exists $flop_group $name] ? [dict get $flop_group $name] : "ungated"}]
        if {$own ne $group} continue
        set sum [expr {$sum + [dict get $corners slow]}]
        incr count
    }
    return [sta::time_sta_ui [expr {$sum / $count}]]
}

proc gated_latency {} {
    return [register_latency gated]
}

proc ungated_latency {} {
    return [register_latency ungated]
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
        set net [odb::dbNet_create $block "clock_delay_$delay_count"]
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
    set early [expr {$target - [$measure]}]
    puts "CTS: [$root getName] is [format %.1f $early] ps early"
    set step 0.0
    for {set round 0} {$round < 6 && $early > 10} {incr round} {
        set before [$measure]
        set count [expr {$step > 0 ? max(1, int($early / $step)) : 1}]
        delay_branch $root $count
        set step [expr {([$measure] - $before) / $count}]
        set early [expr {$target - [$measure]}]
        puts "CTS: [$root getName] gets $count delay buffers of [format %.1f $step] ps, [format %.1f $early] ps to go"
        if {$step <= 0} break
    }
}

proc report_branches {} {
    set figures {}
    foreach {label measure} {ungated ungated_latency gated gated_latency partitions partition_latency
                             AXI axi_latency} {
        lappend figures "$label [format %.1f [$measure]] ps"
    }
    puts "CTS: registers at [join $figures {, }]"
}

report_branches
set branches {clock_core ungated_latency clock_gates gated_latency clock_partitions partition_latency}
set target 0.0
foreach {root measure} $branches {
    set target [expr {max($target, [$measure])}]
}
foreach {root measure} $branches {
    delay_until [$block findInst $root] $measure $target
}
delay_until [$block findInst clock_axi] axi_latency [top_latency]
report_branches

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
repair_timing -hold -hold_margin 10 -max_buffer_percent 50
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
puts $metrics "ungated_latency_ps [format %.1f [ungated_latency]]"
puts $metrics "gated_latency_ps [format %.1f [gated_latency]]"
puts $metrics "partition_latency_ps [format %.1f [partition_latency]]"
puts $metrics "axi_latency_ps [format %.1f [axi_latency]]"
puts $metrics "delay_buffers $delay_count"
puts $metrics "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $metrics "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $metrics "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
close $metrics
