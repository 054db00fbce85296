# ce_chain floorplan: outline, rows, macro columns and pins
source [file join [file dirname [info script]] setup.tcl]

read_cell_lefs
read_libraries
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints
source $platform_dir/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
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

# Port names in bus order, so that every bus runs from bit 0 upward.
proc ports_in_order {names} {
    set keyed {}
    foreach name $names {
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
            lappend keyed [list $base $index $name]
        } else {
            lappend keyed [list $name -1 $name]
        }
    }
    set ordered {}
    foreach item [lsort -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# synthesized area
set cell_area 0.0
set macro_area 0.0
set flops 0
set memories [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        dict lappend memories [$master getName] $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[string match DFF* [$master getName]]} {
            incr flops
        }
    }
}

# area as placed: scan flops and lockup latches, then growth in repair and the tree
set scan_area [expr {$flops * ([master_area SDFHx1_ASAP7_75t_L] - [master_area DFFHQNx1_ASAP7_75t_L]) \
                     + $scan_chains * [master_area $lockup_cell]}]
set placed_area [expr {($cell_area + $scan_area) * (1 + $growth_allowance)}]

# memory columns
proc sorted_instances {master_name count} {
    global memories
    if {![dict exists $memories $master_name] || [llength [dict get $memories $master_name]] != $count} {
        error "expected $count instances of $master_name"
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $memories $master_name]]
}
set delay_memory [sorted_instances fakeregfile_64x64 1]
set accumulator_banks [sorted_instances fakeregfile_128x64 3]
set transform_banks [sorted_instances fakeram7_128x64 4]

proc height_of {inst} {
    return [microns [[$inst getMaster] getHeight]]
}

proc width_of {inst} {
    return [microns [[$inst getMaster] getWidth]]
}

# The memories' signal pins all sit on one vertical edge. Orient each column so that they face the logic.
proc pins_on_left {master} {
    set left 0
    set right 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box xMin] < [$master getWidth] / 2} {
                    incr left
                } else {
                    incr right
                }
            }
        }
    }
    if {$left && $right} {
        error "[$master getName] has signal pins on both vertical edges"
    }
    return [expr {$left > 0}]
}
set west_orient [expr {[pins_on_left [$delay_memory getMaster]] ? "MY" : "R0"}]
set east_orient [expr {[pins_on_left [[lindex $transform_banks 0] getMaster]] ? "R0" : "MY"}]

# pins by side
set west_pins {}
set row_pins {}
set outputs {}
set inputs {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} continue
    if {[string match smp_* $name]} {
        lappend west_pins $name
    } elseif {[string match row_* $name]} {
        lappend row_pins $name
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
        lappend outputs $name
    } else {
        lappend inputs $name
    }
}
set west_pins [ports_in_order $west_pins]
set row_pins [ports_in_order $row_pins]
set outputs [ports_in_order $outputs]
set inputs [ports_in_order $inputs]

# The outer column sets the height: four memories and the sample pins in a gap between them.
set row_height 0.27
set macro_grid 0.048
set outline_grid 2.16
set west_height [height_of $delay_memory]
foreach bank $accumulator_banks {
    set west_height [expr {$west_height + [height_of $bank]}]
}
set sample_gap [expr {[llength $west_pins] * $pin_pitch + 2 * $macro_halo_y}]
set core_height [snap_up [expr {$west_height + $sample_gap}] $outline_grid]

# The width follows from the target utilization.
set tap_width [microns [[$db findMaster $tap_cell] getWidth]]
set macro_width [expr {[width_of $delay_memory] + [width_of [lindex $transform_banks 0]]}]
set rows [expr {int($core_height / $row_height)}]
set core_area [expr {($placed_area + $macro_area) / $target_utilization}]
set core_width [snap_up [expr {$core_area / $core_height}] 0.054]
set tap_area [expr {$rows * (2 + ceil(($core_width - $macro_width) / (2.0 * $tap_distance))) * $tap_width * $row_height}]
set core_area [expr {($placed_area + $tap_area + $macro_area) / $target_utilization}]
set core_width [snap_up [expr {$core_area / $core_height}] 0.054]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

puts "Floorplan: synthesized cells [format %.1f $cell_area] um2, $flops flops"
puts "Floorplan: scan [format %.1f $scan_area] um2, as placed [format %.1f $placed_area] um2 with [expr {int(100 * $growth_allowance)}]% growth"
puts "Floorplan: taps [format %.1f $tap_area] um2, macros [format %.1f $macro_area] um2"
puts "Floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um at [expr {int(100 * $target_utilization)}]%, die [format %.3f $die_width] x [format %.3f $die_height] um"

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

# outer column, south to north: two accumulator banks, the sample gap, the delay memory and the last bank
set bank_height [height_of [lindex $accumulator_banks 0]]
place_macro -macro_name [[lindex $accumulator_banks 0] getName] -location [list $core_left $core_bottom] -orientation $west_orient
place_macro -macro_name [[lindex $accumulator_banks 1] getName] -location [list $core_left [expr {$core_bottom + $bank_height}]] -orientation $west_orient
set top_bank_y [expr {$core_top - $bank_height}]
place_macro -macro_name [[lindex $accumulator_banks 2] getName] -location [list $core_left $top_bank_y] -orientation $west_orient
set delay_y [snap_down [expr {$top_bank_y - [height_of $delay_memory]}] $macro_grid]
place_macro -macro_name [$delay_memory getName] -location [list $core_left $delay_y] -orientation $west_orient
set sample_gap_bottom [expr {$core_bottom + 2 * $bank_height}]
set sample_gap_top $delay_y

# inner column: a pair flush with the south edge, a pair flush with the north edge
set ram_width [width_of [lindex $transform_banks 0]]
set ram_height [height_of [lindex $transform_banks 0]]
set ram_x [expr {$core_right - $ram_width}]
set lower_pair_y $core_bottom
# The banks of a pair keep two M4 pitches apart: abutted, the pins next to the shared edge of one bank
# came closer to the supply bar of the other than the M4 spacing rule allows.
set pair_gap [expr {2 * $macro_grid}]
set upper_pair_y [snap_down [expr {$core_top - 2 * $ram_height - $pair_gap}] $macro_grid]
foreach bank $transform_banks y [list $lower_pair_y [expr {$lower_pair_y + $ram_height + $pair_gap}] \
                                     $upper_pair_y [expr {$upper_pair_y + $ram_height + $pair_gap}]] {
    place_macro -macro_name [$bank getName] -location [list $ram_x $y] -orientation $east_orient
}
set middle_gap_bottom [expr {$lower_pair_y + 2 * $ram_height + $pair_gap}]
set middle_gap_top $upper_pair_y

# halos
set x_halo [expr {round($macro_halo_x * $dbu)}]
set y_halo [expr {round($macro_halo_y * $dbu)}]
foreach inst [concat $delay_memory $accumulator_banks $transform_banks] {
    odb::dbBox_create $inst $x_halo $y_halo $x_halo $y_halo
}

# The gap in the outer column only carries the sample pins in, so its rows start east of the column and
# its halo. Its M5 straps stop short of the memories' halos, and a hold buffer in the gap's lowest row, 11 um
# from the nearest strap that reaches its rail, dropped 1.22% of VDD (against 1%) in the first run with the
# reset entry. The port buffers now sit just east of the gap, beside a full-height strap.
set gap_right [expr {round(($core_left + [width_of $delay_memory] + $macro_halo_x) * $dbu)}]
set shortened 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < round($sample_gap_bottom * $dbu) || [$box yMax] > round($sample_gap_top * $dbu)} continue
    set site_width [[$row getSite] getWidth]
    set x [expr {[$box xMin] + int(ceil(double($gap_right - [$box xMin]) / $site_width)) * $site_width}]
    lassign [$row getOrigin] - y
    odb::dbRow_create $block [$row getName] [$row getSite] $x $y [$row getOrient] [$row getDirection] \
        [expr {([$box xMax] - $x) / $site_width}] $site_width
    odb::dbRow_destroy $row
    incr shortened
}
puts "Floorplan: $shortened rows in the sample gap start at x [format %.3f [expr {$gap_right / double($dbu)}]] um"

# pins
set m4_offset 0.012
set m4_pitch 0.048
proc place_pin_column {names side first_y} {
    global pin_layer pin_pitch pin_length die_width m4_offset m4_pitch
    set x [expr {$side eq "west" ? $pin_length / 2 : $die_width - $pin_length / 2}]
    set y [expr {$m4_offset + [snap_up [expr {$first_y - $m4_offset}] $m4_pitch]}]
    foreach name $names {
        place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size [list $pin_length 0.024] -placed_status
        set y [expr {$y + $pin_pitch}]
    }
    return $y
}

# samples in the middle of the outer gap
set sample_span [expr {[llength $west_pins] * $pin_pitch}]
place_pin_column $west_pins west [expr {($sample_gap_bottom + $sample_gap_top - $sample_span) / 2}]

# rows on the south edge beside the inner column
#
# The pins run west from the column's halo, counted from the inner corner (valid, ready, parity, then the
# data bits), so the order is the same in a mirrored instance. They are on M5, one every two tracks.
set m5_offset 0.012
set m5_pitch 0.048
set row_order [concat row_valid row_ready row_parity [lsearch -all -inline -glob $row_pins row_data*]]
if {[llength $row_order] != [llength $row_pins]} {
    error "unexpected row pins: $row_pins"
}
set row_tracks 2
set x [expr {$m5_offset + [snap_down [expr {$ram_x - $macro_halo_x - $m5_offset}] $m5_pitch]}]
foreach name $row_order {
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$pin_length / 2}]] -pin_size [list 0.024 $pin_length] -placed_status
    set x [expr {$x - $row_tracks * $m5_pitch}]
}
set row_pins_west [expr {$x + $row_tracks * $m5_pitch}]
puts "Floorplan: row pins on the south edge from x [format %.3f $row_pins_west] to [format %.3f [expr {$ram_x - $macro_halo_x}]] um"

# clk at the middle of the inner edge, outputs below it and the other inputs above
set clock_y [expr {$die_height / 2}]
set clock_space 0.48
place_pin_column clk east $clock_y
set output_span [expr {[llength $outputs] * $pin_pitch}]
place_pin_column $outputs east [expr {$clock_y - $clock_space - $output_span}]
set end [place_pin_column $inputs east [expr {$clock_y + $clock_space}]]
if {$clock_y - $clock_space - $output_span < $middle_gap_bottom + $macro_halo_y || $end > $middle_gap_top - $macro_halo_y} {
    error "control pins do not fit the middle gap of the inner column"
}

# constant drivers, one tie cell for each load
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$pin
}

write_db $build_dir/floorplan.odb
