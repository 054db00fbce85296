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

# trunk and branches
#
# The trunk and branch cells are the partition's own tree buffer, and no wire between two of them is
# longer than trunk_spacing, so that their delay is mostly cell delay and scales between corners as the
# partition's tree does (chains of BUFx4 behind long wires gave 47.3 ps of port skew at SS and 87.2 at FF
# in route_4).
set trunk_root_cell BUFx16f_ASAP7_75t_L
set trunk_cell BUFx12f_ASAP7_75t_L
set trunk_spacing 36

load_stage place
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# partition insertion delay
set partition_insertion [dict create slow [partition_insertion slow]]
if {![catch {partition_insertion fast} fast]} {
    dict set partition_insertion fast $fast
}
dict for {corner delay} $partition_insertion {
    puts "CTS: partition insertion delay [format %.1f $delay] ps at the $corner corner"
}

# branches
#
# The clock port feeds a trunk down the spine to the point where the spine crosses the channel's centre
# line, which is equally far from the four partitions' clock pins (the die's centre is not, since the
# bands differ in height). There each partition gets a branch of two buffers to its pin, and each band
# (north, channel, south) a branch to roots of its own, one for its flops and one for its clock gates,
# since the tree builder takes gates for macros and clusters them apart (cts_8: gated flops 54 ps behind
# ungated ones on one root), and one for the scan lockup latches at the scan_out ports where the band has
# them. The trunk and branch buffers are fixed at spine sites, which the
# placer is kept out of. Each band root is then delayed until its registers meet the partitions'
# registers, which see the clock at their pin plus the insertion delay. The AXI clock gets a root under
# its pin and is aligned with the core clock's mean.
proc net_of_port {name} {
    global block
    return [[$block findBTerm $name] getNet]
}

# A buffer named name, driven by input, with a net of its own. A Verilog netlist cannot hold an instance
# and a net of one name.
proc clock_buffer {name master input} {
    global block db
    set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    return $buffer
}

proc output_net {buffer} {
    return [[$buffer findITerm Y] getNet]
}

# Fixes inst at the free site nearest (x, y) in the rows that cover x, searching outward row by row.
# Taps and every cell fixed before the tree hold their sites from the start: where a spine row's tap fell
# under a pad, the legalizer could move neither (DPL-0033 on the 297.72 um die).
set site_use [dict create]
set rows_at [dict create]
foreach row [$block getRows] {
    dict lappend rows_at [[$row getBBox] yMin] $row
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} && ![string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    if {![dict exists $rows_at [$box yMin]]} continue
    foreach row [dict get $rows_at [$box yMin]] {
        set row_box [$row getBBox]
        if {[$box xMax] > [$row_box xMin] && [$box xMin] < [$row_box xMax]} {
            dict lappend site_use [$row getName] [list [$box xMin] [$box xMax]]
        }
    }
}
proc fix_at {inst x y} {
    global block site_use
    set width [[$inst getMaster] getWidth]
    set candidates {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} continue
        lappend candidates [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        set row [lindex $candidate 1]
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set key [$row getName]
        set used [expr {[dict exists $site_use $key] ? [dict get $site_use $key] : {}}]
        # offsets of one site either way from the wanted x, nearest first
        for {set step 0} {$step < 40} {incr step} {
            foreach sign {1 -1} {
                set left [expr {[$box xMin] + (($x - $width / 2 - [$box xMin]) / $site + $sign * $step) * $site}]
                if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
                set free 1
                foreach span $used {
                    if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
                        set free 0
                        break
                    }
                }
                if {!$free} continue
                dict lappend site_use $key [list $left [expr {$left + $width}]]
                $inst setOrient [$row getOrient]
                $inst setLocation $left [$box yMin]
                $inst setPlacementStatus FIRM
                return
            }
        }
    }
    error "no free site for [$inst getName] near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
}

# A chain of buffers from input through the points given, each fixed at its point. Returns the last.
proc buffer_chain {prefix master input points} {
    set index 0
    set buffer ""
    foreach point $points {
        incr index
        set buffer [clock_buffer ${prefix}_$index $master $input]
        fix_at $buffer {*}$point
        set input [output_net $buffer]
    }
    return $buffer
}

# Points from (x, y1) to (x, y2), no two more than trunk_spacing apart, y1 excluded and y2 included.
proc spine_points {x y1 y2} {
    global trunk_spacing dbu
    set count [expr {max(1, int(ceil(abs($y2 - $y1) / ($trunk_spacing * $dbu))))}]
    set points {}
    for {set index 1} {$index <= $count} {incr index} {
        lappend points [list $x [expr {round($y1 + ($y2 - $y1) * $index / double($count))}]]
    }
    return $points
}

set clock_net [net_of_port clk]
set axi_net [net_of_port aclk]
set chain0 [[$block findInst u_chain0] getBBox]
set chain1 [[$block findInst u_chain1] getBBox]
set chain2 [[$block findInst u_chain2] getBBox]
set spine_x [expr {([$chain0 xMax] + [$chain2 xMin]) / 2}]
set centre_y [expr {([$chain1 yMax] + [$chain0 yMin]) / 2}]
set die [$block getDieArea]
# The bands are the rows below the southern partitions, above the northern ones, and the channel
# between. A register beside a partition (in the spine or a side margin) joins the band nearest to it: with
# the channel's tree, u_merge/packet_done in the spine at y 32.4 um hung 133 um from its leaves, 82 ps late
# at SS with a clock slew of 186 ps (top sign-off on eco_2).
proc band_of {y} {
    global chain0 chain1
    if {$y < [$chain1 yMin]} {
        return south
    } elseif {$y > [$chain0 yMax]} {
        return north
    } elseif {$y < [$chain1 yMax]} {
        return [expr {$y - [$chain1 yMin] < [$chain1 yMax] - $y ? "south" : "channel"}]
    } elseif {$y > [$chain0 yMin]} {
        return [expr {[$chain0 yMax] - $y < $y - [$chain0 yMin] ? "north" : "channel"}]
    }
    return channel
}

# Each band is split along x at the spine and at the partitions' vertical centre lines, and every piece
# gets roots of its own, fed along the band by a chain of the trunk's cell. With one root for a band, the
# channel's tree spread 591 flops over 300 um: a BUFx8 drove twelve leaves along 150 um, the farthest leaf
# took 122.8 ps at FF where its neighbour took 66.1 (hold -43.2 ps at u_combiner/level_q[2][18] in
# eco_1), and four reset flops sat on that wire itself, at a clock slew of 343.9 ps (top sign-off on eco_1).
set segment_edges [list [expr {([$chain0 xMin] + [$chain0 xMax]) / 2}] $spine_x \
                       [expr {([$chain2 xMin] + [$chain2 xMax]) / 2}]]
proc segment_of {x} {
    global segment_edges
    set index 0
    foreach edge $segment_edges {
        if {$x < $edge} break
        incr index
    }
    return $index
}

# clock gates split by location
#
# Each FIFO entry's gate drove 129 flops spread along a band, and its tree's long wires, whose delay
# does not shrink at FF, put a gated flop at 694 ps there against 381 ps for an ungated one that was
# balanced with it at SS (cts_9).
split_clock_gates $gate_fanout

# Each copy drives its 32 flops as ICGx3, as the partition's gates do. An ICGx1 copy of the matrix
# register's gate reached its flops 110 ps after its own clock pin, which the gate's enable from mat_ready
# lost (-59.1 ps at the tree stage of the first run on the routed partition's views).
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
        $inst swapMaster $gate_master
    }
}
detailed_placement -max_displacement $legalize_reach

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
    lassign [center $inst] x y
    set region "[band_of $y][segment_of $x] gates"
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            dict set flop_group [string map {\\ ""} [[$iterm getInst] getName]] $region
        }
    }
}


# trunk
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_y [expr {[$die yMax] - 4 * $dbu}]
set clock_root [clock_buffer clock_root $trunk_root_cell $clock_net]
fix_at $clock_root [$port_box xMin] $root_y
set trunk_end [buffer_chain clock_trunk $trunk_cell [output_net $clock_root] [spine_points $spine_x $root_y $centre_y]]
set centre_net [output_net $trunk_end]
set trunk_stages [expr {[llength [spine_points $spine_x $root_y $centre_y]] + 1}]
puts "CTS: trunk of $trunk_stages buffers from the clk pin to the spine's crossing at y [format %.2f [expr {$centre_y / double($dbu)}]] um"

# sinks by band and kind, taken off the clock net
set region_sinks [dict create]
set partition_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $clock_root} continue
    $iterm disconnect
    if {[[$inst getMaster] isBlock]} {
        lappend partition_pins $iterm
        continue
    }
    lassign [center $inst] x y
    # The scan lockup latches drive scan_out directly, so they are port registers, and they get a root of
    # their own that is balanced like a band's. Among the north band's flops they shared one leaf of the
    # band's tree that reached them 37 ps after the band's mean, and 47.3 ps after the mean of the top's
    # port registers at SS, over the 42.6 ps limit (top sign-off of make_signoff_80e7eca, port_skew).
    if {$inst in $gates} {
        set kind gates
    } elseif {[string match scan_lockup_* [$inst getName]]} {
        set kind lockups
    } else {
        set kind flops
    }
    set region "[band_of $y][segment_of $x] $kind"
    dict lappend region_sinks $region $iterm
    if {$kind ne "gates"} {
        dict set flop_group [string map {\\ ""} [$inst getName]] $region
    }
}

# partition branches: a root at the crossing that any padding goes in front of, then for each partition
# a buffer beside it and one at the spine's edge halfway to the pin
set partition_root [clock_buffer clock_partitions $trunk_cell $centre_net]
fix_at $partition_root $spine_x $centre_y
set partition_net [output_net $partition_root]
foreach iterm $partition_pins {
    set inst [$iterm getInst]
    set pin_box [$iterm getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set edge_x [expr {[$inst getOrient] eq "R0" ? [$chain0 xMax] + 2 * $dbu : [$chain2 xMin] - 2 * $dbu}]
    set last [buffer_chain clock_[$inst getName] $trunk_cell $partition_net \
                  [list [list $spine_x [expr {$centre_y + ($pin_y > $centre_y ? 1 : -1) * $dbu}]] \
                        [list $edge_x [expr {($centre_y + $pin_y) / 2}]]]]
    $iterm connect [output_net $last]
}

# band branches: up and down the spine to the north and south bands, and straight into the channel
set band_ends [dict create channel $centre_net]
set north_edge [expr {[$chain0 yMax] + 2 * $dbu}]
set south_edge [expr {[$chain1 yMin] - 2 * $dbu}]
dict set band_ends north [output_net [buffer_chain clock_north_branch $trunk_cell $centre_net \
                                          [spine_points $spine_x $centre_y $north_edge]]]
dict set band_ends south [output_net [buffer_chain clock_south_branch $trunk_cell $centre_net \
                                          [spine_points $spine_x $centre_y $south_edge]]]

set region_nets {}
set branches {}
set band_y [dict create channel $centre_y north $north_edge south $south_edge]
dict for {region iterms} $region_sinks {
    lassign $region piece kind
    regexp {^([a-z]+)([0-9])$} $piece -> band segment
    set xs [lmap iterm $iterms {lindex [center [$iterm getInst]] 0}]
    set ys [lmap iterm $iterms {lindex [center [$iterm getInst]] 1}]
    set root_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set root_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set name "clock_${piece}_$kind"
    # the feed along the band, no hop longer than trunk_spacing, the root itself being the last
    set source [dict get $band_ends $band]
    set hops [expr {int(ceil(abs($root_x - $spine_x) / ($trunk_spacing * $dbu)))}]
    set points {}
    for {set index 1} {$index < $hops} {incr index} {
        lappend points [list [expr {round($spine_x + ($root_x - $spine_x) * $index / double($hops))}] \
                            [dict get $band_y $band]]
    }
    if {[llength $points] > 0} {
        set source [output_net [buffer_chain clock_${piece}_${kind}_feed $trunk_cell $source $points]]
    }
    set root [clock_buffer $name $clock_root_buffer $source]
    $root setLocation $root_x $root_y
    $root setPlacementStatus PLACED
    foreach iterm $iterms {
        $iterm connect [output_net $root]
    }
    lappend region_nets [[output_net $root] getName]
    lappend branches $name $region
    puts "CTS: $name drives [llength $iterms] sinks"
}
set axi_root [clock_buffer clock_axi $clock_root_buffer $axi_net]
set axi_box [[lindex [[$block findBTerm aclk] getBPins] 0] getBBox]
foreach iterm [$axi_net getITerms] {
    if {[$iterm getInst] eq $axi_root} continue
    $iterm disconnect
    $iterm connect [output_net $axi_root]
}
fix_at $axi_root [$axi_box xMin] $root_y
puts "CTS: [llength $instances] partitions, [llength $gates] clock gates, [dict size $region_sinks] regional roots"
detailed_placement -max_displacement $legalize_reach

# clock trees
# The tree builder splits -clk_nets at spaces and looks up each name as it stands, so the names, which
# keep the escaped brackets of synthesis, are joined rather than passed as a Tcl list.
set tree_nets [join [concat $region_nets $gated_nets [[output_net $axi_root] getName]] " "]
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
# A band's registers must see the clock when the partitions' registers do, that is at the partitions'
# pin plus their insertion delay, at SS and at FF. Each band root gets pad buffers in front of it, the
# trunk's cell at a few um apart, and the count is chosen from the measured delay of one pad at each
# corner so that the larger of the two corners' errors is smallest. The AXI registers trade data with the
# core clock's over one core cycle, so their tree ends with the mean of the core's.
set ::clock_tree_built 1

proc pin_latency {pin_name corner} {
    # arrivals are searched only on demand
    sta::worst_slack_cmd max
    set pin [get_pins $pin_name]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set clock [expr {[dict exists $arrivals clk] ? "clk" : [lindex [dict keys $arrivals] 0]}]
    return [sta::time_sta_ui [dict get $arrivals $clock $corner]]
}

proc partition_latency {corner} {
    global instances partition_insertion
    set sum 0.0
    foreach name $instances {
        set sum [expr {$sum + [pin_latency $name/clk $corner]}]
    }
    return [expr {$sum / [llength $instances] + [dict get $partition_insertion $corner]}]
}

# mean latency of one group of the top's clk registers
proc register_latency {group corner} {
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

set corners [dict keys $partition_insertion]
set pad_count 0
# Pads go at free sites in the spine, level with the cell that drives the branch root (kept inside the
# spine), where they crowd no band. Stacked at the root and legalized, up to 20 of them sat among the
# packet control at the crossing and among the AXI registers in the north band.
proc add_pads {root count} {
    global block trunk_cell pad_count legalize_reach spine_x chain0 chain1 chain2 dbu
    set input [$root findITerm A]
    set source [$input getNet]
    lassign [center $root] anchor_x anchor_y
    foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [center [$iterm getInst]] anchor_x anchor_y
        }
    }
    # A root fed from the spine gets its pads in the spine; one fed along a band gets them beside its feed.
    if {$anchor_x > [$chain0 xMax] && $anchor_x < [$chain2 xMin]} {
        set anchor_x $spine_x
        set anchor_y [expr {min(max($anchor_y, [$chain1 yMin] + 2 * $dbu), [$chain0 yMax] - 2 * $dbu)}]
    }
    $input disconnect
    for {set index 0} {$index < $count} {incr index} {
        set buffer [clock_buffer clock_pad_$pad_count $trunk_cell $source]
        incr pad_count
        fix_at $buffer $anchor_x $anchor_y
        set source [output_net $buffer]
    }
    $input connect $source
    detailed_placement -max_displacement $legalize_reach
    estimate_parasitics -placement
}

# latency of a branch's registers: the partitions' registers or one group of the top's
proc branch_latency {group corner} {
    return [expr {$group eq "partitions" ? [partition_latency $corner] : [register_latency $group $corner]}]
}

# errors of a branch against the target, one per corner, in ps (positive: the branch is early)
proc group_errors {group} {
    global corners targets
    return [lmap corner $corners {expr {[dict get $targets $corner] - [branch_latency $group $corner]}}]
}

proc worst {errors} {
    return [tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]]
}

proc balance_group {root group} {
    global corners
    set errors [group_errors $group]
    puts "CTS: [$root getName] is [join [lmap e $errors {format %.1f $e}] { / }] ps early at [join $corners { / }]"
    for {set round 0} {$round < 5} {incr round} {
        if {[lindex $errors 0] < 8} break
        # one pad measures the step at each corner
        add_pads $root 1
        set after [group_errors $group]
        set steps [lmap before $errors now $after {expr {$before - $now}}]
        set errors $after
        if {[lindex $steps 0] <= 0.5} break
        set best 0
        set best_error [worst $errors]
        for {set count 1} {$count <= 40} {incr count} {
            set trial [worst [lmap error $errors step $steps {expr {$error - $count * $step}}]]
            if {$trial < $best_error} {
                set best $count
                set best_error $trial
            }
        }
        puts "CTS: [$root getName] pad of [join [lmap s $steps {format %.1f $s}] { / }] ps, adding $best"
        if {$best == 0} break
        add_pads $root $best
        set errors [group_errors $group]
        puts "CTS: [$root getName] now [join [lmap e $errors {format %.1f $e}] { / }] ps early"
    }
}

proc report_branches {file} {
    global branches corners
    set handle [open $file a]
    set lines [list "partitions [join [lmap corner $corners {format %.1f [partition_latency $corner]}] { / }] ps"]
    foreach {root group} $branches {
        lappend lines "$group [join [lmap corner $corners {format %.1f [register_latency $group $corner]}] { / }] ps"
    }
    lappend lines "AXI [join [lmap corner $corners {format %.1f [mean_clock_arrival aclk $corner]}] { / }] ps"
    puts $handle "registers' mean latency at [join $corners { / }]:"
    foreach line $lines {
        puts $handle "  $line"
        puts "CTS: $line"
    }
    close $handle
}

# The target is the latest branch at SS, and at FF that branch's own latency, so that the latest branch
# gets no pads. The partitions' branch takes pads in front of its root like any band.
set tree_report $report_dir/cts_tree.rpt
file delete $tree_report
report_branches $tree_report
set all_branches [concat [list clock_partitions partitions] $branches]
set latest partitions
foreach {root group} $all_branches {
    if {[branch_latency $group slow] > [branch_latency $latest slow]} {
        set latest $group
    }
}
set targets [dict create]
foreach corner $corners {
    dict set targets $corner [branch_latency $latest $corner]
}
puts "CTS: $latest is the latest branch, [join [lmap c $corners {format %.1f [dict get $targets $c]}] { / }] ps"
foreach {root group} $all_branches {
    if {$group ne $latest} {
        balance_group [$block findInst $root] $group
    }
}

# AXI root: aligned with the core's mean at SS, by the same pads
set axi_early [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow]}]
for {set round 0} {$round < 4 && $axi_early > 8} {incr round} {
    set before [mean_clock_arrival aclk slow]
    add_pads $axi_root 1
    set step [expr {[mean_clock_arrival aclk slow] - $before}]
    set axi_early [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow]}]
    if {$step <= 0.5} break
    set count [expr {int(round($axi_early / $step))}]
    if {$count > 0} {
        add_pads $axi_root $count
    }
    set axi_early [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow]}]
}
report_branches $tree_report

# the tree's stages, for the run record
set handle [open $tree_report a]
puts $handle "trunk and branch buffers (cell, location um, arrival at the input ps at [join $corners { / }]):"
foreach inst [$block getInsts] {
    if {![regexp {^clock_(root|trunk|partitions|u_chain|north_branch|south_branch|axi|pad|north|south|channel)} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set arrivals [lmap corner $corners {format %.1f [pin_latency [$inst getName]/A $corner]}]
    puts $handle [format "  %-28s %-22s (%7.2f, %7.2f) %s" [$inst getName] [[$inst getMaster] getName] \
                      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [join $arrivals { / }]]
}
close $handle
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
foreach corner $corners {
    puts $metrics "partition_insertion_${corner}_ps [format %.1f [dict get $partition_insertion $corner]]"
    puts $metrics "partition_latency_${corner}_ps [format %.1f [partition_latency $corner]]"
    foreach {root group} $branches {
        puts $metrics "[string map {clock_ ""} $root]_latency_${corner}_ps [format %.1f [register_latency $group $corner]]"
    }
    puts $metrics "axi_latency_${corner}_ps [format %.1f [mean_clock_arrival aclk $corner]]"
}
puts $metrics "pad_buffers $pad_count"
puts $metrics "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $metrics "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $metrics "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
close $metrics
