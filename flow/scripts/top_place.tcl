# desna_ce scan flops, symbol stages, placement, scan segments and repair
source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] mirror.tcl]

load_stage pdn
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
global_routing_layers

# symbol stages
#
# The first stage is fixed against the sym_in pins on the south edge and the second against the sym_out
# pins on the north edge, so the bus crosses the die once, between the stages. Bit i goes to row
# i mod rows of the block, in the column under its pin, and moves east past taps and other stage flops.
proc free_x {row_y x width} {
    global block occupied
    set key $row_y
    if {![dict exists $occupied $key]} {
        dict set occupied $key {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
            set box [$inst getBBox]
            if {[$box yMin] <= $row_y && [$box yMax] > $row_y} {
                dict lappend occupied $key [list [$box xMin] [$box xMax]]
            }
        }
    }
    set moved 1
    while {$moved} {
        set moved 0
        foreach span [dict get $occupied $key] {
            lassign $span left right
            if {$x < $right && $x + $width > $left} {
                set x $right
                set moved 1
            }
        }
    }
    dict lappend occupied $key [list $x [expr {$x + $width}]]
    return $x
}

proc fix_stage {flops ports side} {
    global block dbu row_orient
    set core [$block getCoreArea]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set width [[[lindex $flops 0] getMaster] getWidth]
    set xs [lmap port $ports {[[lindex [[$block findBTerm $port] getBPins] 0] getBBox] xMin}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set rows [expr {int(ceil(1.25 * [llength $flops] * $width / double($span)))}]
    set index 0
    foreach flop $flops port_x $xs {
        set row [expr {$index % $rows}]
        if {$side eq "south"} {
            set y [expr {[$core yMin] + $row * $row_height}]
        } else {
            set y [expr {[$core yMax] - ($row + 1) * $row_height}]
        }
        set x [expr {[$core xMin] + (($port_x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
        set x [free_x $y $x $width]
        $flop setOrient [dict get $row_orient $y]
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        incr index
    }
    return $rows
}

set occupied [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

# Register names keep the escaped brackets and the flop suffix of synthesis.
set stage_flops [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_symbol_pipe/(south_stage|out)_(?:data\\\[([0-9]+)\\\]|valid)\$} [$inst getName] -> stage bit]} {
        dict set stage_flops $stage [expr {$bit eq "" ? 240 : $bit}] $inst
    }
}
set south_flops {}
set north_flops {}
set south_ports {}
set north_ports {}
for {set bit 0} {$bit <= 240} {incr bit} {
    foreach stage {south_stage out} {
        if {![dict exists $stage_flops $stage $bit]} {
            error "no flop for bit $bit of the symbol stage $stage"
        }
    }
    lappend south_flops [dict get $stage_flops south_stage $bit]
    lappend north_flops [dict get $stage_flops out $bit]
    lappend south_ports [expr {$bit < 240 ? "sym_in_data\[$bit\]" : "sym_in_valid"}]
    lappend north_ports [expr {$bit < 240 ? "sym_out_data\[$bit\]" : "sym_out_valid"}]
}
set rows [fix_stage $south_flops $south_ports south]
puts "Place: first symbol stage fixed in $rows rows at the south edge"
set rows [fix_stage $north_flops $north_ports north]
puts "Place: second symbol stage fixed in $rows rows at the north edge"

# The northern rows' nets from the edge registers in the channel to the spine registers run on M7 over
# the southern partitions, and repair placed their repeaters at the channel's ends and in the west margin, up to 100
# um off their path. The symbol bus between its two stages crosses the die the same way, and its
# repeaters in the spine pulled 240 nets sideways over the south-east partition, where nothing runs east
# or west (346 overflows at placement). These nets get no buffers at any stage, and their drivers are
# sized instead. The scan stitching connects to them, so it runs with the nets free.
# A flop has only QN, so the net that crosses is often the one behind the inverter that synthesis put on
# QN: in place_20 that net got a repeater in the spine and took its rows down beside it.
set row_nets {}
foreach inst [$block getInsts] {
    if {[regexp {^u_merge/g_chain\\?\[[02]\\?\]\.edge_row|^u_symbol_pipe/south_stage_} [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            lappend row_nets $net
            foreach load [$net getITerms] {
                set cell [$load getInst]
                if {[$load isInputSignal] && [regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
                    set output [[$cell getFirstOutput] getNet]
                    if {$output ne "NULL"} {
                        lappend row_nets $output
                    }
                }
            }
        }
    }
}
proc hold_row_nets {flag} {
    global row_nets
    foreach net $row_nets {
        $net setDoNotTouch $flag
    }
}
hold_row_nets 1
puts "Place: [llength $row_nets] northern row and symbol bus nets kept free of buffers"

# timing-driven global placement
#
# The global placer counts every placement blockage into the fixed area of each region, clipped or not,
# so the spine's blockage (3,464 um2) left the 206 um2 region of an edge register at -1.3% and the placer
# diverged (GPL-0305). Without the blockage it filled the spine's rows, and legalizing those cells out of
# the spine took over ten minutes. For global placement the blockage is lifted and the rows under it are
# taken away, since the placer keeps out of areas without rows, and both are restored afterwards.
set blockages {}
set spine_rows {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft]]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] >= [$box xMin] && [$row_box xMax] <= [$box xMax] &&
            [$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax]} {
            lappend spine_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] \
                                    [$row getDirection] [$row getSiteCount] [$row getSpacing]]
            odb::dbRow_destroy $row
        }
    }
    odb::dbBlockage_destroy $blockage
}
# Its timing-driven mode keeps the repeaters of its trial repairs, made while the cells were elsewhere: one
# of them sat 44 um off a 129-bit net between two channel registers, and global routing overflowed in the
# channel (top route run on the routed partition's views). Repair after placement buffers instead.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0
foreach row $spine_rows {
    odb::dbRow_create $block {*}$row
}
foreach box $blockages {
    set blockage [odb::dbBlockage_create $block {*}[lrange $box 0 3]]
    if {[lindex $box 4]} {
        $blockage setSoft
    }
}
puts "Place: [llength $spine_rows] spine rows and [llength $blockages] blockages restored after global placement"

# The merge's regions steer the global placer only. The legalizer keeps every other cell out of a region,
# and with the port buffers of mat_data under their pins in the matrix strip it searched for over 18
# minutes, so the regions are lifted once the registers are in place.
set lifted 0
foreach group [$block getGroups] {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
        incr lifted
    }
}
puts "Place: $lifted merge regions lifted after global placement"

# Repair may size the stage flops up, so from here on the legalizer may move them a little.
foreach flop [concat $south_flops $north_flops] {
    $flop setPlacementStatus PLACED
}

hold_row_nets 0
source [file join [file dirname [info script]] top_scan.tcl]

# repeaters on the crossing nets
#
# Unrepeated, the symbol bus's 320 um nets loaded their stage flop or inverter with 88 fF and reached a
# slew of 1.83 ns at SS, and the northern rows' 140 um nets from the channel down to the south band reached
# 1.11 ns at their FIFO registers (1,022 pins over 0.32 ns and 141 drivers over their capacitance limit in
# the top sign-off on eco_1). Every net that crosses a partition therefore gets a repeater beside its
# driver, which drives the wire over the partition, and a net that crosses the channel as well gets a
# second one in the channel, on its own vertical line. Each piece is then a straight M7 run of at most
# about 160 um, and the nets stay free of the repair's own buffers.
set crossing_repeater BUFx6f_ASAP7_75t_L
set crossing_length [expr {100 * $dbu}]
set channel_y [expr {([[[$block findInst u_chain1] getBBox] yMax] + [[[$block findInst u_chain0] getBBox] yMin]) / 2}]
proc repeater {name input x y} {
    global block db crossing_repeater
    set buffer [odb::dbInst_create $block [$db findMaster $crossing_repeater] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    return $net
}
set repeated 0
set channel_repeated 0
foreach net $row_nets {
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq ""} continue
    lassign [center [$driver getInst]] driver_x driver_y
    set far [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] && abs([lindex [center [$iterm getInst]] 1] - $driver_y) > $crossing_length ? $iterm : [continue]}
    }]
    if {[llength $far] == 0} continue
    lassign [center [[lindex $far 0] getInst]] far_x far_y
    foreach iterm $far {
        $iterm disconnect
    }
    set step [expr {$far_y > $driver_y ? 2 : -2}]
    set output [repeater crossing_repeater_$repeated $net $driver_x [expr {$driver_y + $step * $dbu}]]
    lappend row_nets $output
    if {abs($driver_y - $channel_y) > $crossing_length && ($driver_y - $channel_y) * ($far_y - $channel_y) < 0} {
        set output [repeater crossing_repeater_${repeated}_channel $output $far_x $channel_y]
        lappend row_nets $output
        incr channel_repeated
    }
    foreach iterm $far {
        $iterm connect $output
    }
    incr repeated
}
puts "Place: $repeated crossing nets repeated beside their drivers, $channel_repeated of them in the channel too"

# The scan links from u_chain3 to u_chain2 and from u_chain0 to u_chain1 run 160 um along the spine from one
# inner edge to the other. Driven by the partition's output buffer alone, the link reached u_chain2's
# scan_in with a slew of 336 ps, and the partition's Liberty model takes its setup as a scalar, so the top
# saw -4.5 ps where the flat timing of both levels found -108.1 ps (eco_1 with eco_6). Each long link gets
# a repeater halfway, where the spine crosses the channel.
set linked 0
foreach net [$block getNets] {
    set pins [lmap iterm [$net getITerms] {
        expr {[regexp {^u_chain[0-3]$} [[$iterm getInst] getName]] ? $iterm : [continue]}
    }]
    if {[llength $pins] != 2 || ![string match scan_* [[[lindex $pins 0] getMTerm] getName]]} continue
    lassign [lmap iterm $pins {[$iterm getBBox] yMin}] y0 y1
    if {abs($y1 - $y0) < $crossing_length} continue
    set loads [lmap iterm $pins {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength [$net getITerms]] != 2 || [llength $loads] != 1} continue
    set load [lindex $loads 0]
    $load disconnect
    set box [$load getBBox]
    set output [repeater scan_link_repeater_$linked $net [$box xMin] [expr {($y0 + $y1) / 2}]]
    $load connect $output
    incr linked
}
puts "Place: $linked scan links between partitions repeated in the spine"
hold_row_nets 1
detailed_placement -max_displacement $legalize_reach

# port buffers and electrical repair
#
# Nets that cross a partition run on M7, where a repeater cannot stand, and repair_design cut them by
# length all the same: the 129 spine-register nets of u_chain0 got repeaters legalized into the west
# margin, 100 um off their path. The wire-length limit is therefore above the longest such net (the
# symbol bus, about 330 um), and only slew and capacitance are repaired.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -max_wire_length $max_wire_length
detailed_placement -max_displacement $legalize_reach

# setup repair
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
detailed_placement -max_displacement $legalize_reach
mirror_cells $build_dir/place_mirror
check_placement -verbose

# Buffers from port buffering and repair come without supply connections.
global_connect
signal_routing_layers
write_db $build_dir/place.odb

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 \
    > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 \
    > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
sta::redirect_file_begin $report_dir/place_area.rpt
report_design_area
sta::redirect_file_end
sta::redirect_file_begin $report_dir/place_cells.rpt
report_cell_usage
sta::redirect_file_end

# utilization of each band
#
# Row area is counted outside the partitions and their halos, and each cell counts in the band of its
# centre.
set die [$block getDieArea]
set halo [expr {round($partition_halo * $dbu)}]
foreach name $instances {
    set box [[$block findInst $name] getBBox]
    dict set outline $name [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
lassign [dict get $outline u_chain1] west_left south_band_top west_right south_pair_top
set east_left [lindex [dict get $outline u_chain3] 0]
set east_right [lindex [dict get $outline u_chain3] 2]
set north_pair_bottom [lindex [dict get $outline u_chain0] 1]
set north_band_bottom [lindex [dict get $outline u_chain0] 3]
set bands [dict create \
    south [list [list [$die xMin] [$die yMin] [$die xMax] $south_band_top]] \
    north [list [list [$die xMin] $north_band_bottom [$die xMax] [$die yMax]]] \
    channel [list [list $west_left $south_pair_top $east_right $north_pair_bottom]] \
    spine [list [list $west_right $south_band_top $east_left $south_pair_top] \
                [list $west_right $north_pair_bottom $east_left $north_band_bottom]] \
    west [list [list [$die xMin] $south_band_top $west_left $north_band_bottom]] \
    east [list [list $east_right $south_band_top [$die xMax] $north_band_bottom]]]

proc overlap {a1 a2 b1 b2} {
    return [expr {max(0, min($a2, $b2) - max($a1, $b1))}]
}

set metrics [open $report_dir/place_metrics.txt w]
set total_rows 0.0
set total_cells 0.0
dict for {band boxes} $bands {
    set row_area 0.0
    set cell_area 0.0
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            set row_area [expr {$row_area + [overlap [$row_box xMin] [$row_box xMax] $x1 $x2] * double([overlap [$row_box yMin] [$row_box yMax] $y1 $y2])}]
        }
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            lassign [center $inst] x y
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
            }
        }
    }
    set total_rows [expr {$total_rows + $row_area}]
    set total_cells [expr {$total_cells + $cell_area}]
    puts $metrics "utilization_${band}_pct [format %.1f [expr {$row_area > 0 ? 100 * $cell_area / $row_area : 0}]]"
}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        incr cells
    }
}
puts $metrics "utilization_top_pct [format %.1f [expr {100 * $total_cells / $total_rows}]]"
puts $metrics "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $metrics "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $metrics "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $metrics "cells $cells"
close $metrics

# Congestion estimate, for the record only. With the final abstract each extra iteration takes about
# 40 s, so the count is kept low.
set congestion $report_dir/place_congestion.rpt
file delete $congestion
global_routing_layers
global_route -allow_congestion -congestion_iterations 10 -verbose -congestion_report_file $congestion
puts "Place: global route [expr {[file exists $congestion] ? "overflows, see $congestion" : "without overflow"}]"
signal_routing_layers
write_db $build_dir/place_groute.odb
