# ce_chain abstract and timing view at one corner
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_setup.tcl]

set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set view_dir $build_dir/views
file mkdir $view_dir

# One corner a session, because with several loaded every view takes the slow clock-to-output.
source $platform_dir/liberty_suppressions.tcl
foreach vt $vts {
    foreach name [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                      OA_${vt}VT_${tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
                      SEQ_${vt}VT_${tag}_nldm_220123.lib] {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$name
    }
}
foreach macro $macros {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
read_sdc $project_dir/constraints/ce_chain_views.sdc
set_propagated_clock [all_clocks]

# The clock's latency inside the partition goes into every arc, and none from outside it.
set_clock_latency -source 0 [all_clocks]
set view_lib $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $view_lib

# clock slew limit
# write_timing_model gives clk no limit, and its arcs hold only near the 30 ps edge of the views' SDC.
# The cap puts a slower clock net at a partition into the top's slew report instead of hiding it.
set clock_slew_limit 60
set handle [open $view_lib]
set text [read $handle]
close $handle
set pattern {(\n( *)pin\("clk"\) \{\n *direction : input;\n *clock : true;\n)}
if {![regsub $pattern $text "\\1\\2  max_transition : $clock_slew_limit;\n" text]} {
    error "$view_lib has no clock pin clk"
}
set handle [open $view_lib w]
puts -nonewline $handle $text
close $handle

# The data pins take the kit's 320 ps. Without it, 64 of the partitions' inputs reached up to 748 ps at the
# top unseen (eco_5).
source [file join [file dirname [info script]] liberty_limits.tcl]
add_default_slew_limit $view_lib 320

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

    # The abstract covers the whole block on M6, but our own M6 keeps clear of the inner (east) edge, and the
    # top needs that strip to reach the inner edge's pins: where the router reached them through M6 beside
    # the spine's straps, the top's wires overlapped the obstruction (37 markers of the top's routing check
    # on eco_2). The M6 obstruction therefore stops short of the edge by the strip, once every M6 shape of
    # the block is found to keep the strip and a spacing clear of that edge.
    set inner_strip 0.48
    set strip_clearance 0.1
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set width [[$block getDieArea] xMax]
    set layer [[ord::get_db_tech] findLayer M6]
    set nearest [expr {$width - round(($inner_strip + $strip_clearance) * $dbu)}]
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $layer && [$box xMax] > $nearest} {
                    error "M6 supply wire of [$net getName] reaches x [expr {[$box xMax] / double($dbu)}] um"
                }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT] &&
                [$decoder getLayer] eq $layer && [lindex [$decoder getPoint] 0] > $nearest} {
                error "M6 wire of [$net getName] reaches x [expr {[lindex [$decoder getPoint] 0] / double($dbu)}] um"
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $layer && [$box xMax] > $nearest} {
                    error "M6 pin of [$bterm getName] reaches x [expr {[$box xMax] / double($dbu)}] um"
                }
            }
        }
    }
    set lef $view_dir/$design.lef
    set handle [open $lef]
    set lines [split [read $handle] \n]
    close $handle
    set in_obs 0
    set obs_layer ""
    set trimmed 0
    set edge [format %.3f [expr {$width / double($dbu) - $inner_strip}]]
    set out {}
    foreach line $lines {
        if {$line eq "  OBS"} {
            set in_obs 1
        } elseif {$in_obs && $line eq "  END"} {
            set in_obs 0
        } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> obs_layer]} {
        } elseif {$in_obs && $obs_layer eq "M6" && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;)$} $line -> head x0 y0 x1 y1 tail]} {
            if {$x1 > $edge} {
                set line "$head$x0 $y0 $edge $y1$tail"
                incr trimmed
            }
        }
        lappend out $line
    }
    if {$trimmed == 0} {
        error "$lef has no M6 obstruction to trim"
    }
    set handle [open $lef w]
    puts -nonewline $handle [join $out \n]
    close $handle
    puts "Views: $trimmed M6 obstruction rectangles stop $inner_strip um short of the inner edge"
}
