# desna_ce floorplan: die from the partitions and the top's own cells, partitions around the spine, pins
source [file join [file dirname [info script]] top_setup.tcl]

read_cell_lefs
read_libraries
read_verilog $build_dir/1_synth.v
link_design $design
read_sdc $sdc_file
set_parasitics

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc dbu {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

proc master_area {name} {
    global db
    set master [$db findMaster $name]
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# top cells by band
#
# The merge FIFOs, the matrix register and the first symbol stage go to the south band, the registers and
# the second symbol stage to the north band. Packet control, reset synchronizers and the configuration
# stage sit in the channel between the northern and southern partitions.
proc band_of {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^u_merge/g_chain\[[02]\]\.edge_} $name]} {
        return channel
    }
    if {[string match u_merge/* $name] || [string match u_symbol_pipe/south_stage* $name]} {
        return south
    }
    if {[string match u_regs/* $name] || [string match u_symbol_pipe/* $name]} {
        return north
    }
    return channel
}

set scan_delta [expr {[master_area SDFHx1_ASAP7_75t_L] - [master_area DFFHQNx1_ASAP7_75t_L]}]
set area [dict create south 0.0 north 0.0 channel 0.0]
set flops [dict create south 0 north 0 channel 0]
set partition_master ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set partition_master $master
        continue
    }
    set band [band_of [$inst getName]]
    dict set area $band [expr {[dict get $area $band] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match DFF* [$master getName]]} {
        dict incr flops $band
    }
}
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]

set placed [dict create]
set total_cells 0.0
set total_placed 0.0
foreach band {south north channel} {
    set cells [dict get $area $band]
    set grown [expr {($cells + [dict get $flops $band] * $scan_delta + ($band eq "north" ? $scan_chains * [master_area $lockup_cell] : 0)) \
                     * (1 + $growth_allowance)}]
    dict set placed $band $grown
    set total_cells [expr {$total_cells + $cells}]
    set total_placed [expr {$total_placed + $grown}]
    puts "Floorplan: $band [format %.1f $cells] um2 synthesized, [dict get $flops $band] flops, [format %.1f $grown] um2 as placed"
}

# die width: two partitions a side, the spine and a margin at each side edge for the port buffers
#
# Mirroring moves the partition's south-edge pins in x, so the east instances' x is chosen to put them on
# the top's M5 tracks too: a pin at x p of the partition lands at east_x + width - p, which is on track
# when east_x + width is twice the track offset, modulo the pitch. The spine gives up the difference.
set m5_offset 0.012
set m5_pitch 0.048
set west_x $side_margin
set east_x [expr {$west_x + $partition_width + $spine_width}]
set mirror_phase [expr {fmod($east_x + $partition_width - 2 * $m5_offset, $m5_pitch)}]
if {$mirror_phase > 1e-6 && $mirror_phase < $m5_pitch - 1e-6} {
    set east_x [expr {$east_x - $mirror_phase}]
}
set spine_width [expr {$east_x - $west_x - $partition_width}]
set die_width [expr {2 * $side_margin + 2 * $partition_width + $spine_width}]
set spine_left [expr {$west_x + $partition_width}]
set spine_right $east_x

# The bands are sized for their cells at the target utilization across the full width. The north band
# holds few cells, so the pin rows and port buffers of 400 north ports set its minimum.
set band_minimum 8.64
# The south band holds the four row FIFOs in regions beside their rows' and matrix bits' pins, so it is
# sized at a lower utilization than the rest to give those regions room.
set south_band [snap_up [expr {max($band_minimum, [dict get $placed south] / ($south_band_utilization * $die_width))}] $outline_grid]
set north_band [snap_up [expr {max($band_minimum, [dict get $placed north] / ($target_utilization * $die_width))}] $outline_grid]
set die_height [expr {$south_band + 2 * $partition_height + $channel_height + $north_band}]
set south_y $south_band
set north_y [expr {$south_band + $partition_height + $channel_height}]

set free_area [expr {$die_width * $die_height - 4 * $partition_width * $partition_height}]
puts "Floorplan: partition [format %.2f $partition_width] x [format %.2f $partition_height] um, spine [format %.2f $spine_width] um, channel [format %.2f $channel_height] um"
puts "Floorplan: south band [format %.2f $south_band] um, north band [format %.2f $north_band] um, side margins [format %.2f $side_margin] um"
puts "Floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, top cells [format %.1f $total_cells] um2, [format %.1f $total_placed] um2 as placed, [format %.1f [expr {100 * $total_placed / $free_area}]]% of the [format %.1f $free_area] um2 outside the partitions"

# The core reaches almost to the die edge, so the port buffers sit next to their pins.
set core_margin 1.08
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# partitions: the west pair R0, the east pair mirrored about the spine's axis
foreach name $instances {
    set x [expr {$name in $west_instances ? $west_x : $east_x}]
    set y [expr {$name in {u_chain0 u_chain2} ? $north_y : $south_y}]
    set orient [expr {$name in $west_instances ? "R0" : "MY"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set inst [$block findInst $name]
    set halo [dbu $partition_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
    set box [$inst getBBox]
    puts "Floorplan: $name [$inst getOrient] at ([format %.3f [microns [$box xMin]]], [format %.3f [microns [$box yMin]]])"
}

# pins
#
# West and east pins are on M4, north and south pins on M5, each on a track.
set m4_offset 0.012
set m4_pitch 0.048

proc place_edge_pin {name side position} {
    global edge_pin_layer north_south_pin_layer pin_length die_width die_height
    switch $side {
        west  { place_pin -pin_name $name -layer $edge_pin_layer -location [list [expr {$pin_length / 2}] $position] -pin_size [list $pin_length 0.024] -placed_status }
        east  { place_pin -pin_name $name -layer $edge_pin_layer -location [list [expr {$die_width - $pin_length / 2}] $position] -pin_size [list $pin_length 0.024] -placed_status }
        south { place_pin -pin_name $name -layer $north_south_pin_layer -location [list $position [expr {$pin_length / 2}]] -pin_size [list 0.024 $pin_length] -placed_status }
        north { place_pin -pin_name $name -layer $north_south_pin_layer -location [list $position [expr {$die_height - $pin_length / 2}]] -pin_size [list 0.024 $pin_length] -placed_status }
    }
}

# Pins along the north or south edge from first_x eastward, one every pitch tracks. Returns the next free x.
proc place_pin_row {names side first_x tracks} {
    global m5_offset m5_pitch
    set x [expr {$m5_offset + [snap_up [expr {$first_x - $m5_offset}] $m5_pitch]}]
    foreach name $names {
        place_edge_pin $name $side $x
        set x [expr {$x + $tracks * $m5_pitch}]
    }
    return $x
}

proc bus {base width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$base\[$bit\]"
    }
    return $names
}

# Chain samples enter level with the partition's own sample pins, so each bit runs straight in on M4.
foreach {chain name} {0 u_chain0 1 u_chain1 2 u_chain2 3 u_chain3} {
    set inst [$block findInst $name]
    set side [expr {$name in $west_instances ? "west" : "east"}]
    foreach port [concat [bus chain${chain}_data 48] chain${chain}_valid] \
            pin [concat [bus smp_data 48] smp_valid] {
        set box [[$inst findITerm $pin] getBBox]
        place_edge_pin $port $side [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# South edge, west to east: matrix bits 0 to 255, the symbol bus split around the matrix handshake at the
# spine's middle, and matrix bits 256 to 511. mat_ready reaches the read side of all four FIFOs, which sit
# along the spine. Every sixth M5 track carries a matrix pin.
set spine_middle [expr {($spine_left + $spine_right) / 2}]
set south_tracks 6
# The symbol bus and the handshake take every fourth track, so that the bus's M7 columns over the inner
# partitions stay clear of the northern rows, which come down 21 to 34 um from the spine. At every sixth
# track the two overlapped by 10 um on each side, and global routing overflowed beside the south-east
# partition's inner pins.
set symbol_tracks 4
set handshake [concat mat_ready mat_valid [bus mat_bin 7]]
set middle_span [expr {(241 + [llength $handshake]) * $symbol_tracks * $m5_pitch}]
set matrix_span [expr {256 * $south_tracks * $m5_pitch}]
set x [expr {$spine_middle - $middle_span / 2 - $matrix_span}]
set x [place_pin_row [lrange [bus mat_data 512] 0 255] south $x $south_tracks]
set x [place_pin_row [lrange [bus sym_in_data 240] 0 119] south $x $symbol_tracks]
set x [place_pin_row $handshake south $x $symbol_tracks]
set x [place_pin_row [concat [lrange [bus sym_in_data 240] 120 239] sym_in_valid] south $x $symbol_tracks]
place_pin_row [lrange [bus mat_data 512] 256 511] south $x $south_tracks

# North edge, west to east: AXI, the resets, the symbol bus split around the two clocks at the spine's
# middle, and the test ports.
set north_tracks 6
set clock_space 8
set half_symbol [expr {120 * $symbol_tracks * $m5_pitch}]
set x [expr {$spine_middle - $clock_space * $m5_pitch / 2 - $half_symbol}]
set axi_ports {}
foreach port [$block getBTerms] {
    if {[string match s_axi_* [$port getName]]} {
        lappend axi_ports [$port getName]
    }
}
set axi_ports [lsort -dictionary $axi_ports]
set west_group [concat $axi_ports aresetn rst_n]
# The AXI group spreads from the west partition's west edge to the symbol bus. Each AXI request input
# takes about 17 hold buffers, since its minimum input delay of 0 is read against aclk's late source
# latency (105 ps). At every sixth track the group spanned 29 um, and its hold buffers filled the band
# above it to 70% (repair_f7ef735): nets of u_regs were then sent over u_chain0, where only M7 is free,
# and global routing of the second ECO round overflowed.
set west_tracks [expr {max($north_tracks, int(floor(($x - $west_x) / ([llength $west_group] * $m5_pitch))))}]
place_pin_row $west_group north [expr {$x - [llength $west_group] * $west_tracks * $m5_pitch}] $west_tracks
puts "Floorplan: [llength $west_group] AXI and reset pins on the north edge, one every $west_tracks M5 tracks"
place_pin_row [lrange [bus sym_out_data 240] 0 119] north $x $symbol_tracks
place_edge_pin clk north [expr {$m5_offset + [snap_down [expr {$spine_middle - $m5_pitch - $m5_offset}] $m5_pitch]}]
place_edge_pin aclk north [expr {$m5_offset + [snap_down [expr {$spine_middle + $m5_pitch - $m5_offset}] $m5_pitch]}]
set x [place_pin_row [concat [lrange [bus sym_out_data 240] 120 239] sym_out_valid] north \
           [expr {$spine_middle + $clock_space * $m5_pitch / 2}] $symbol_tracks]
place_pin_row [concat scan_en test_mode [bus scan_in 8] [bus scan_out 8]] north $x $north_tracks

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a pin: [lrange $unplaced 0 9]"
}

# constant drivers, one tie cell for each load
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$pin
}

# The spine keeps its rows for the clock trunk's buffers, which the tree stage places at fixed sites,
# but the placer is kept out of it. With cells in the spine (place_4), the placer filled it to 49% and
# global routing overflowed on M3 beside it. The blockage is soft, since the placement checks count every
# cell under a hard one (the spine's taps and end caps, and the trunk) as outside the rows.
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo
set spine_blockage [odb::dbBlockage_create $block [dbu [expr {$west_x + $partition_width}]] [dbu $south_y] \
                        [dbu $east_x] [dbu [expr {$north_y + $partition_height}]]]
$spine_blockage setSoft
puts "Floorplan: spine [format %.3f $spine_width] um wide, blocked for placement from y [format %.2f $south_y] to [format %.2f [expr {$north_y + $partition_height}]] um"

# well taps and end caps, with the rows cut around each partition and its halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $partition_halo -halo_width_y $partition_halo

# scan flops
#
# SE and SI stay open until the segments are stitched after global placement, so that the placer's
# timing repair does not buffer scan_en.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} continue
    if {![regexp {^DFF(H|L)QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $name -> edge drive suffix]} {
        if {[string match DFF* $name] || [string match DH* $name] || [string match DL* $name]} {
            error "[$inst getName] is a $name, which has no scan twin"
        }
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_$suffix]
    if {$twin eq "NULL"} {
        error "no scan twin for $name"
    }
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    incr swapped
}
puts "Scan: $swapped top flops replaced by scan flops"

# merge registers by region
#
# The rows come out of each partition's south edge near its inner corner. The northern chains' edge
# registers sit in the channel under their partition's row pins, and their rows run south on M7 over the
# southern partition to the spine registers under that partition's row pins. Each chain's FIFO lies in the south band between the row stretch of its side and its matrix
# bits' pins, and the matrix register along the south edge under those pins. Regions are set after the
# scan swap, which creates the flops anew.
proc row_stretch {name} {
    global block
    set inst [$block findInst $name]
    set xs {}
    foreach iterm [$inst getITerms] {
        if {[string match row_* [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            lappend xs [$box xMin] [$box xMax]
        }
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

proc pin_span {names} {
    global block
    set xs {}
    foreach name $names {
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        lappend xs [$box xMin] [$box xMax]
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

proc add_region {name boxes} {
    global block
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    return [odb::dbGroup_create $region $name]
}

set core [$block getCoreArea]
set halo [dbu $partition_halo]
set channel_bottom [expr {[dbu [expr {$south_y + $partition_height}]] + $halo}]
set channel_top [expr {[dbu $north_y] - $halo}]
set band_top [expr {[dbu $south_y] - $halo}]
set strip_top [expr {[$core yMin] + [dbu $matrix_strip]}]
set stretch_margin [dbu 4.32]
set groups [dict create]
foreach {chain name} {0 u_chain0 1 u_chain1 2 u_chain2 3 u_chain3} {
    lassign [row_stretch $name] left right
    if {$name in {u_chain0 u_chain2}} {
        set edge_box [list [expr {$left - $stretch_margin}] $channel_bottom [expr {$right + $stretch_margin}] $channel_top]
        dict set groups edge$chain [add_region merge_edge_$chain [list $edge_box]]
        dict set edge_boxes $chain $edge_box
    }
    lassign [pin_span [lrange [bus mat_data 512] [expr {128 * $chain}] [expr {128 * $chain + 127}]]] mat_left mat_right
    dict set groups matrix$chain [add_region merge_matrix_$chain [list [list $mat_left [$core yMin] $mat_right $strip_top]]]
    dict set stretch $chain [list $left $right]
    dict set matrix_pins $chain [list $mat_left $mat_right]
}
# The southern chains' edge registers and the northern chains' spine registers sit in a strip along the
# band's top edge, under the southern partition's row pins. Left free, the placer put 46 of the edge
# registers in the side margins, and the south band's clock root followed them up the spine (cts_17).
# With the spine registers in the channel beside the edge registers, three 129-bit buses met in the
# channel's 10 um and global routing overflowed there.
set landing_bottom [expr {$band_top - [dbu 8.64]}]
foreach chain {1 3} {
    lassign [dict get $stretch $chain] left right
    set edge_box [list [expr {$left - $stretch_margin}] $landing_bottom [expr {$right + $stretch_margin}] $band_top]
    dict set groups edge$chain [add_region merge_edge_$chain [list $edge_box]]
    dict set edge_boxes $chain $edge_box
}

# The two FIFOs of a side share the band from the die's edge to the spine, split where they get equal
# areas, since the inner one also leaves the edge registers' strip free. Split at the matrix pins, the
# inner FIFOs' regions came to 79% and global routing overflowed over them.
set spine_west [expr {[dbu $spine_left] - $halo}]
set spine_east [expr {[dbu $spine_right] + $halo}]
foreach {outer inner west} {0 1 1 3 2 0} {
    lassign [dict get $edge_boxes $inner] edge_left - edge_right -
    set strip_area [expr {double($edge_right - $edge_left) * ($band_top - $landing_bottom)}]
    set height [expr {double($band_top - $strip_top)}]
    if {$west} {
        set split [expr {round(([$core xMin] + $spine_west + $strip_area / $height) / 2)}]
        set outer_boxes [list [list [$core xMin] $strip_top $split $band_top]]
        set inner_boxes [list [list $split $strip_top $spine_west $landing_bottom] \
                              [list $split $landing_bottom $edge_left $band_top] \
                              [list $edge_right $landing_bottom $spine_west $band_top]]
    } else {
        set split [expr {round(([$core xMax] + $spine_east - $strip_area / $height) / 2)}]
        set outer_boxes [list [list $split $strip_top [$core xMax] $band_top]]
        set inner_boxes [list [list $spine_east $strip_top $split $landing_bottom] \
                              [list $spine_east $landing_bottom $edge_left $band_top] \
                              [list $edge_right $landing_bottom $split $band_top]]
    }
    dict set groups fifo$outer [add_region merge_fifo_$outer $outer_boxes]
    dict set groups fifo$inner [add_region merge_fifo_$inner $inner_boxes]
}

# Packet control sits in the channel's middle stretch, between the partitions' inner pins. Left free,
# the placer split its multiplier between the channel and the north band (-155.7 ps at placement).
# Its region leaves out the northern edge registers' boxes. The core reset synchronizer and the spread
# register that drives the partitions' rst_n pins share it, at the same distance from all four pins: left
# free, the AXI readies' loads on the synchronizer pulled it to the north edge, and the southern
# partitions' rst_n missed its budget by 127.6 ps in flat timing at global route (repair_f8ac896).
set packet_reach [dbu 70.0]
set left [expr {[dbu $spine_left] - $packet_reach}]
set boxes {}
foreach chain {0 2} {
    lassign [dict get $edge_boxes $chain] edge_left - edge_right -
    lappend boxes [list $left $channel_bottom $edge_left $channel_top]
    set left $edge_right
}
lappend boxes [list $left $channel_bottom [expr {[dbu $spine_right] + $packet_reach}] $channel_top]
dict set groups packet [add_region packet_control $boxes]

set members [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match u_combiner/* $name] || [string match u_core_reset_sync/* $name] ||
        [string match core_rst_spread_n* $name]} {
        set group packet
    } elseif {[regexp {^u_merge/g_chain\[([0-3])\]\.u_fifo/} $name -> chain]} {
        set group fifo$chain
    } elseif {[regexp {^u_merge/g_chain\[([0-3])\]\.edge_} $name -> chain]} {
        set group edge$chain
    } elseif {[regexp {^u_merge/g_chain\[([02])\]\.(fifo_row|fifo_write)} $name -> chain]} {
        set group edge[expr {$chain + 1}]
    } elseif {[regexp {^u_merge/mat_data\[([0-9]+)\]} $name -> bit]} {
        set group matrix[expr {$bit / 128}]
    } else {
        continue
    }
    [dict get $groups $group] addInst $inst
    dict incr members $group
}
dict for {group count} $members {
    set box [lindex [[[dict get $groups $group] getRegion] getBoundaries] 0]
    puts "Floorplan: region $group holds $count cells in ([format %.2f [microns [$box xMin]]], [format %.2f [microns [$box yMin]]]) to ([format %.2f [microns [$box xMax]]], [format %.2f [microns [$box yMax]]])"
}

write_db $build_dir/floorplan.odb
