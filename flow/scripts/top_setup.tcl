# desna_ce stage settings and libraries

set design desna_ce
set partition ce_chain
set project_dir [file normalize [file join [file dirname [info script]] ../..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
# TOP_BUILD_DIR moves the stages onto a copy of the top's results (build/desna_ce unless set).
set build_dir $project_dir/build/desna_ce
if {[info exists ::env(TOP_BUILD_DIR)]} {
    set build_dir [file normalize $::env(TOP_BUILD_DIR)]
}
set work_dir $build_dir/work
set report_dir $build_dir/reports
set sdc_file $project_dir/constraints/desna_ce.sdc
file mkdir $work_dir $report_dir

set threads 4
if {[info exists ::env(NUM_CORES)]} {
    set threads $::env(NUM_CORES)
}
set_thread_count $threads

# Partition views: "placed" is the abstract and timing model that top_views.tcl writes from the placed
# partition, "final" the views of the routed partition. PARTITION_DIR is the folder of the partition's
# results (build/ce_chain unless set), so that the top can be run on a kept copy of them.
set partition_dir $project_dir/build/ce_chain
if {[info exists ::env(PARTITION_DIR)]} {
    set partition_dir [file normalize $::env(PARTITION_DIR)]
}
set partition_views placed
if {[info exists ::env(PARTITION_VIEWS)]} {
    set partition_views $::env(PARTITION_VIEWS)
}
switch $partition_views {
    placed {
        set partition_lef $work_dir/${partition}_placed.lef
        set partition_lib_pattern $work_dir/${partition}_placed_%s.lib
    }
    final {
        set partition_lef $partition_dir/views/$partition.lef
        set partition_lib_pattern $partition_dir/views/${partition}_%s.lib
    }
    default {
        error "PARTITION_VIEWS is placed or final, not $partition_views"
    }
}

# libraries
set vts {L R SL}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFHQN* DFFLQN*}

# floorplan
set instances {u_chain0 u_chain1 u_chain2 u_chain3}
set west_instances {u_chain0 u_chain1}
set spine_width 11.88
set channel_height 10.8
set side_margin 10.8
set outline_grid 2.16
set site_grid 0.054
set target_utilization 0.54
set south_band_utilization 0.44
# height of the strip along the south edge that holds the matrix register
set matrix_strip 3.24
set growth_allowance 0.12
set partition_halo 0.54
set edge_pin_layer M4
set north_south_pin_layer M5
set pin_length 0.24
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# placement
set place_density 0.55
# Repair puts buffers along long wires, over the partitions too, and the legalizer must be able to move
# them to the nearest band, up to half a partition away (um).
set legalize_reach {160 80}
# longest wire (um) that repair_design leaves uncut
set max_wire_length 400
set scan_chains 8
set lockup_cell DLLx1_ASAP7_75t_L
set enable_buffers {BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set enable_fanout 20

proc partition_lib {corner} {
    global partition_lib_pattern
    return [format $partition_lib_pattern $corner]
}

# Insertion delay of the partition at a corner, from its own reports. The final views' clock tree paths
# run from the memories (20 ps) to the latest flop, so their midpoint says little about the flops, and
# the routed partition's report gives the flops' mean at each corner instead. The placed partition had
# only an early tree, whose report gives its earliest and latest register at the slow corner, and we take
# their midpoint; it has no fast figure.
proc partition_insertion {{corner slow}} {
    global partition_dir partition_views
    if {$partition_views eq "final"} {
        set path $partition_dir/reports/final_memory_clocks.rpt
        set pattern "flops mean $corner (\[0-9.\]+) ps"
    } elseif {$corner eq "slow"} {
        set path $partition_dir/reports/cts_latency.rpt
        set pattern {rise -> rise.*?\n\s*([0-9.]+)\s+([0-9.]+) latency}
    } else {
        error "the placed partition's report has no $corner insertion delay"
    }
    if {![file exists $path]} {
        error "$path does not exist, and the partition's insertion delay is taken from it"
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp $pattern $text -> first second]} {
        error "no clock latency in $path"
    }
    return [expr {$second eq "" ? $first : ($first + $second) / 2}]
}

proc read_libraries {} {
    global platform_dir vts
    source $platform_dir/liberty_suppressions.tcl
    define_corners slow fast
    foreach {corner tag} {slow SS fast FF} {
        foreach vt $vts {
            foreach name [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                              OA_${vt}VT_${tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
                              SEQ_${vt}VT_${tag}_nldm_220123.lib] {
                read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_$name
            }
        }
        read_liberty -corner $corner [partition_lib $corner]
    }
}

proc read_cell_lefs {} {
    global platform_dir vts tech_lef
    read_lef $tech_lef
    foreach vt $vts {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef [partition_top_lef]
}

# The partition's obstruction on its highest routing layer, as a routing obstruction of the top.
#
# The global router takes a block's obstruction on one layer as blocking most of the layer above too.
# With the abstract's obstructions on M1 to M6 and no nets routed, M7 over a partition kept 3 of the 9
# tracks of each gcell between the straps, where the same gcells outside the partitions kept 8; the
# northern rows, which may cross a southern partition only on M7, then overflowed and went round through
# the spine (route_5 to route_9b). With the M6 obstruction placed as a routing obstruction of the top over
# each instance instead, M6 stays closed and M7 keeps 8 of 9 (the detailed router treats both kinds
# alike). The M6 pins of the partition are its supply pins only, which the grid connects; the obstruction is
# placed before the grid, so that the core grid's M6 straps stop at the partitions.
proc partition_obstructions {} {
    global partition_lef
    set handle [open $partition_lef]
    set lines [split [read $handle] \n]
    close $handle
    set rects [dict create]
    set in_obs 0
    set found 0
    set layer ""
    foreach line $lines {
        if {$line eq "  OBS"} {
            set in_obs 1
            set found 1
            continue
        }
        if {!$in_obs} continue
        if {$line eq "  END"} {
            set in_obs 0
        } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            continue
        } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
            dict lappend rects $layer [list $x0 $y0 $x1 $y1]
        } elseif {[string trim $line] ne ""} {
            error "unread line in the OBS section of $partition_lef: $line"
        }
    }
    if {!$found} {
        error "no OBS section in $partition_lef"
    }
    return $rects
}

proc partition_top_layer {} {
    set top ""
    set level 0
    dict for {layer rects} [partition_obstructions] {
        if {[regexp {^M([0-9])$} $layer -> n] && $n > $level} {
            set level $n
            set top $layer
        }
    }
    if {$top eq ""} {
        error "the partition's abstract has no obstruction on a routing layer"
    }
    return $top
}

# The abstract without its obstruction on the highest routing layer, written to the work folder.
proc partition_top_lef {} {
    global partition_lef work_dir partition
    set top [partition_top_layer]
    set handle [open $partition_lef]
    set lines [split [read $handle] \n]
    close $handle
    set out {}
    set in_obs 0
    set skip 0
    foreach line $lines {
        if {$line eq "  OBS"} {
            set in_obs 1
        } elseif {$in_obs && $line eq "  END"} {
            set in_obs 0
        } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            set skip [expr {$layer eq $top}]
        }
        if {!($in_obs && $skip)} {
            lappend out $line
        }
    }
    file mkdir $work_dir
    set path $work_dir/${partition}_top.lef
    set handle [open $path w]
    puts -nonewline $handle [join $out \n]
    close $handle
    return $path
}

# Once, before the grid: the removed obstruction over each instance, in its orientation, short of a strip
# along the inner edge. The inner edge's pins are on M4 and M5, and beside the spine's straps the router
# reaches some of them only through M6: with the obstruction up to the edge, route_10 left shorts at 9 of
# the eastern instances' pins. The partition's own M6 wires keep 1.87 um from that edge (eco_6's DEF), so
# the strip's 0.48 um stay clear of them.
set partition_pin_strip 0.48
proc add_partition_obstructions {} {
    global partition partition_pin_strip
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set top [partition_top_layer]
    set layer [$tech findLayer $top]
    set master [[ord::get_db] findMaster $partition]
    set width [$master getWidth]
    set count 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} continue
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        foreach rect [dict get [partition_obstructions] $top] {
            lassign [lmap v $rect {expr {round($v * $dbu)}}] x0 y0 x1 y1
            # The inner edge is the partition's east edge, in R0 and in MY.
            set x1 [expr {min($x1, $width - round($partition_pin_strip * $dbu))}]
            switch $orient {
                R0 { set box [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
                MY { set box [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
                default { error "partition [$inst getName] in orientation $orient" }
            }
            odb::dbObstruction_create $block $layer {*}$box
            incr count
        }
    }
    puts "Partitions: $count routing obstructions on $top over the instances"
}

# M8 and M9 carry only the grid, and the platform gives them no resistance. The platform estimates
# clock wires at the lower layers' 51 ohm/um, while the trees run mostly on M5.
proc set_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -clock -layer M5
}

# scan_en and test_mode are held in the functional mode and switch at 100 MHz at most in the shift mode,
# so at the functional clock their paths are repaired for hold only. Without this, repair chases paths
# such as test_mode through the reset bypass to s_axi_arready, which no mode times.
proc set_test_exceptions {} {
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# With M7 as the highest layer of its range, the global router gave M7 no room over the partitions
# (602,307 tracks' worth against 1,456,493 with M8 in the range), so every bus over them overflowed on the
# blocked layers below. M8 is therefore in the global router's range with no capacity, and the guides
# stay on M1 to M7. The database keeps M7 as its highest signal layer.
proc global_routing_layers {} {
    global min_routing_layer max_routing_layer min_clock_layer
    set_routing_layers -signal $min_routing_layer-M8 -clock $min_clock_layer-M8
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
    # Over the partitions M7 carries only long straight nets, the rows and the symbol bus, which need no room
    # for pin access. At 25% off, the 163 tracks that the grid leaves beside a row stretch counted as 122
    # for 129 rows, and the rest went down beside the spine (306 overflows in route_5).
    set_global_routing_layer_adjustment M7 0.05
    set_global_routing_layer_adjustment M8 1.0
}

proc signal_routing_layers {} {
    global min_routing_layer max_routing_layer min_clock_layer
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
}

# Every stage after the floorplan starts here.
proc load_stage {input} {
    global build_dir sdc_file dont_use min_routing_layer max_routing_layer min_clock_layer
    read_libraries
    read_db $build_dir/$input.odb
    read_sdc $sdc_file
    set_test_exceptions
    set_parasitics
    set_dont_use $dont_use
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
}
