# Release 1.2: the DROP_CAUSE patch on release 1.1's routed top, up to the database whose changed nets
# top_eco_route.tcl routes
source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] top_eco_procs.tcl]
source [file join [file dirname [info script]] eco_electrical.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
package require json

set patch_file $::env(ECO_PATCH)
set output_stage eco
set hold_margin 10

set ::clock_tree_built 1
load_stage start
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
set_test_exceptions

# A name of the synthesized netlist as the database holds it: brackets inside a hierarchical name are
# escaped, those of a top-level bus bit are not.
proc database_name {name} {
    set separator [string last / $name]
    if {$separator < 0} {
        return $name
    }
    set leaf [string range $name [expr {$separator + 1}] end]
    return "[string range $name 0 $separator][string map {[ \\[ ] \\]} $leaf]"
}

proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst [database_name $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    return $inst
}

proc find_net {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [database_name $name] [string map {[ \\[ ] \\]} $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    return NULL
}

proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# cells, connections and wires as released
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set connections {}
set signatures {}
set wire_length 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    dict set signatures [$net getName] [wire_signature $net]
    if {[$net getWire] ne "NULL"} {
        incr wire_length [wire_length $net]
    }
}

set handle [open $patch_file]
set patch [json::json2dict [read $handle]]
close $handle

# new registers
# Every new flop is a scan flop of the database's kind, stitched into the chain segment of the register
# that the RTL puts it beside, on that register's clock leaf and scan enable.
set neighbours [dict create \
    u_combiner {u_combiner/drop_count[0]$_SDFF_PN0_} \
    u_regs {u_regs/u_drops/count[0]$_SDFF_PN0_}]
set new_flops {}
foreach register [dict get $patch new_registers] {
    set name [dict get $register name]
    set module [lindex [split $name /] 0]
    if {![dict exists $neighbours $module]} {
        error "ECO: no chain segment for $name"
    }
    set neighbour [find_inst [dict get $neighbours $module]]
    if {$neighbour eq "NULL"} {
        error "ECO: no register [dict get $neighbours $module]"
    }
    set inst [odb::dbInst_create $block [$neighbour getMaster] [database_name $name]]
    foreach pin {CLK SE} {
        [$inst findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
    }
    dict lappend new_flops $module $inst
}
puts "ECO: [llength [dict get $patch new_registers]] registers added"

# the registers' D pins come off their old cones, whose nets are kept to sweep
set old_nets {}
set endpoint_pins {}
foreach endpoint [dict get $patch changed_endpoints] {
    set path [dict get $endpoint endpoint]
    set separator [string last / $path]
    set inst [find_inst [string range $path 0 [expr {$separator - 1}]]]
    if {$inst eq "NULL"} {
        error "ECO: no register for $path"
    }
    set iterm [$inst findITerm [string range $path [expr {$separator + 1}] end]]
    # Hold buffers in front of the pin stay, and the new cone drives the first of them.
    while {[$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        set driver NULL
        set loads 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            } elseif {[$other isInputSignal]} {
                incr loads
            }
        }
        if {$driver eq "NULL" || $loads != 1 || [llength [$net getBTerms]] > 0 ||
            ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set iterm [[$driver getInst] findITerm A]
    }
    if {[$iterm getNet] ne "NULL"} {
        lappend old_nets [$iterm getNet]
        $iterm disconnect
    }
    lappend endpoint_pins $iterm [dict get $endpoint net]
}
# dead gates
# A gate whose outputs no longer drive anything goes, and its inputs' nets are looked at in turn. Buffers
# that carry an input port stay for now, since the new cones take the port from the same buffered net as
# the old ones did, and so keep the old cones' hold buffers on that branch.
proc port_behind {net} {
    for {set step 0} {$step < 64} {incr step} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# The nets that the new cones read stay, with their drivers.
set removed_cells {}
set fed_by_port {}
set reused {}
foreach pair [dict get $patch leaves] {
    set leaf [lindex $pair 1]
    if {[string match net:* $leaf]} {
        set net [find_net [string range $leaf 4 end]]
        if {$net ne "NULL"} {
            dict set reused [$net getName] 1
        }
    }
}
proc sweep {queue keep_port_buffers} {
    global removed_cells fed_by_port reused
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[$net isSpecial] || [llength [$net getBTerms]] > 0 || [dict exists $reused [$net getName]]} continue
        set driver NULL
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [$inst getPlacementStatus] eq "FIRM"} continue
        if {$keep_port_buffers && [string match BUF* [$master getName]] && [port_behind $net] ne ""} continue
        set live 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                foreach other [[$iterm getNet] getITerms] {
                    if {[$other isInputSignal]} {
                        set live 1
                    }
                }
            }
        }
        if {$live} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                set input [$iterm getNet]
                lappend queue $input
                set port [port_behind $input]
                if {$port ne ""} {
                    dict lappend fed_by_port $port [$input getName]
                }
            }
        }
        lappend removed_cells [$inst getName]
        odb::dbInst_destroy $inst
    }
}
sweep $old_nets 1

# the nets that the cones start from
set mapped {}
foreach pair [dict get $patch leaves] {
    lassign $pair root leaf
    switch -glob $leaf {
        const* {
            error "ECO: constant leaf $root, which needs a tie cell"
        }
        port:* {
            set port [string range $leaf 5 end]
            set bterm [$block findBTerm $port]
            if {$bterm eq "NULL"} {
                error "ECO: no port for $leaf"
            }
            set net [$bterm getNet]
            # The deepest buffered copy of the port that an old cone read, else the deepest of any: the port
            # budgets leave hold no room, so the port branches carry hold buffers.
            set depths [dict create [$net getName] 0]
            set queue [list $net]
            while {[llength $queue] > 0} {
                set walk [lindex $queue 0]
                set queue [lrange $queue 1 end]
                foreach iterm [$walk getITerms] {
                    if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
                    set next [[[$iterm getInst] findITerm Y] getNet]
                    if {$next eq "NULL" || [dict exists $depths [$next getName]]} continue
                    dict set depths [$next getName] [expr {[dict get $depths [$walk getName]] + 1}]
                    lappend queue $next
                }
            }
            set candidates [dict keys $depths]
            if {[dict exists $fed_by_port $port]} {
                set candidates [lmap name [dict get $fed_by_port $port] {expr {[dict exists $depths $name] ? $name : [continue]}}]
            }
            set depth -1
            foreach name $candidates {
                if {[dict get $depths $name] > $depth} {
                    set depth [dict get $depths $name]
                    set net [$block findNet $name]
                }
            }
            puts "ECO: $port taken from [$net getName], $depth buffers from the pin"
        }
        pin:* {
            set path [string range $leaf 4 end]
            set separator [string last / $path]
            set inst [find_inst [string range $path 0 [expr {$separator - 1}]]]
            if {$inst eq "NULL"} {
                error "ECO: no cell for $leaf"
            }
            set net [output_net [$inst findITerm [string range $path [expr {$separator + 1}] end]]]
        }
        net:* {
            set net [find_net [string range $leaf 4 end]]
            if {$net eq "NULL"} {
                error "ECO: no net for $leaf"
            }
        }
        default {
            error "ECO: leaf $leaf of $root cannot be placed"
        }
    }
    dict set mapped $root $net
}

set leaf_nets [lsort -unique [dict values $mapped]]

# the cones' cells, named after the synthesis with an eco_ prefix, and their output nets
proc eco_name {name} {
    set separator [string last / $name]
    return "[string range $name 0 $separator]eco_[string range $name [expr {$separator + 1}] end]"
}
proc net_for {root} {
    global mapped block
    if {[dict exists $mapped $root]} {
        return [dict get $mapped $root]
    }
    set name [expr {[find_net $root] eq "NULL" && [string first / $root] < 0 ? $root : [database_name [eco_name $root]]}]
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "ECO: cannot create net $name"
    }
    dict set mapped $root $net
    return $net
}
set new_cells {}
foreach cell [dict get $patch cells] {
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
        error "ECO: no master [dict get $cell master]"
    }
    set inst [odb::dbInst_create $block $master [database_name [eco_name [dict get $cell name]]]]
    dict for {pin root} [dict get $cell pins] {
        [$inst findITerm $pin] connect [net_for $root]
    }
    lappend new_cells $inst
}

# the registers' D pins onto the new cones, and the port buffers that no cone reads any more go
foreach {iterm root} $endpoint_pins {
    $iterm connect [net_for $root]
}
dict for {module flops} $new_flops {
    foreach inst $flops {
        if {[[$inst findITerm QN] getNet] eq "NULL"} {
            error "ECO: [$inst getName]/QN has no net"
        }
    }
}

set port_buffer_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [port_behind $net] ne "" && [llength [$net getBTerms]] == 0} {
        lappend port_buffer_nets $net
    }
}
sweep $port_buffer_nets 0
set removed_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr removed_nets
    }
}
puts "ECO: [llength $removed_cells] dead gates removed ([join $removed_cells {, }]), $removed_nets empty nets"

# scan: the new flops go into the chain ahead of their neighbour, whose scan input they take over
dict for {module flops} $new_flops {
    set neighbour [find_inst [dict get $neighbours $module]]
    set scan_in [$neighbour findITerm SI]
    set net [$scan_in getNet]
    $scan_in disconnect
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
    $scan_in connect $net
    puts "ECO: [llength $flops] flops stitched ahead of [$neighbour getName]"
}

# placement
# A new cell starts at the mean of the cells it connects to, and the legalizer then finds it a free
# site with every other cell held. Cells that the patch connects only to each other follow in later
# passes.
set new_insts [concat $new_cells {*}[dict values $new_flops]]
set spine [lindex [$block getBlockages] 0]
set spine_box [$spine getBBox]
set channel_low [[[$block findInst u_chain1] getBBox] yMax]
set channel_high [[[$block findInst u_chain0] getBBox] yMin]
set crossing_reach [expr {round(20.0 * $dbu)}]
set partition_boxes [lmap name $instances {
    set box [[$block findInst $name] getBBox]
    list [expr {[$box xMin] - $dbu}] [expr {[$box yMin] - $dbu}] [expr {[$box xMax] + $dbu}] [expr {[$box yMax] + $dbu}]
}]
# A start point off the partitions and out of the spine's rows, and in the channel away from the crossing,
# where the clock trunk ends and the scan link from u_chain3 to u_chain2 passes.
proc legal_point {x y} {
    global partition_boxes spine_box channel_low channel_high crossing_reach dbu
    set middle [expr {([$spine_box xMin] + [$spine_box xMax]) / 2}]
    set channel_middle [expr {($channel_low + $channel_high) / 2}]
    if {$x > [$spine_box xMin] - $dbu && $x < [$spine_box xMax] + $dbu && $y > [$spine_box yMin] && $y < [$spine_box yMax] &&
        ($y < $channel_low || $y > $channel_high)} {
        set targets [list $channel_middle [expr {[$spine_box yMax] + $dbu}] [expr {[$spine_box yMin] - $dbu}]]
        set y [lindex [lsort -real -command [list apply {{y a b} {expr {abs($a - $y) < abs($b - $y) ? -1 : 1}}} $y] $targets] 0]
    }
    foreach box $partition_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set outward [expr {$x0 < $middle ? [list [expr {$x - $x0}] [expr {$x0 - 2 * $dbu}] $y] : [list [expr {$x1 - $x}] [expr {$x1 + $dbu}] $y]}]
            set moves [list [list [expr {$y1 - $y}] $x [expr {$y1 + $dbu}]] [list [expr {$y - $y0}] $x [expr {$y0 - 2 * $dbu}]] $outward]
            lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        }
    }
    if {$y > $channel_low && $y < $channel_high && abs($x - $middle) < $crossing_reach} {
        set x [expr {$x < $middle ? $middle - $crossing_reach : $middle + $crossing_reach}]
    }
    return [list $x $y]
}
set placed {}
for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[[$iterm getMTerm] getName] in {CLK SE}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} continue
                if {[lsearch -exact $new_insts $neighbour] >= 0 && ![dict exists $placed [$neighbour getName]]} continue
                lassign [$neighbour getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} continue
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        lassign [legal_point $x $y] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
}
foreach inst $new_insts {
    if {![dict exists $placed [$inst getName]]} {
        error "ECO: no place found for [$inst getName]"
    }
}

# Fillers within reach of the new cells make way, and the others stay. The legalizer then finds the new
# cells free sites with every other cell held, and the lifted fillers that the new cells leave room for go
# back under their own names.
proc place_new_cells {new_insts} {
    global block db dbu spine_box channel_low channel_high report_dir
    set reach_x [expr {round(12.0 * $dbu)}]
    set reach_y [expr {round(4.0 * $dbu)}]
    set windows [lmap inst $new_insts {
        lassign [$inst getLocation] x y
        list [expr {$x - $reach_x}] [expr {$y - $reach_y}] [expr {$x + $reach_x}] [expr {$y + $reach_y}]
    }]
    set fillers {}
    foreach inst [$block getInsts] {
        if {![string match FILLER* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        foreach window $windows {
            lassign $window x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
                odb::dbInst_destroy $inst
                break
            }
        }
    }

    foreach inst $new_insts {
        dpl::set_padding_inst $inst 1 1
    }
    set frozen {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend frozen $inst
        }
    }
    detailed_placement -max_displacement {40 10}
    foreach inst $frozen {
        $inst setPlacementStatus PLACED
    }

    set returned 0
    foreach filler $fillers {
        lassign $filler name master x y orient
        set width [[$db findMaster $master] getWidth]
        set height [[$db findMaster $master] getHeight]
        set clear 1
        foreach inst $new_insts {
            set box [$inst getBBox]
            if {$x + $width > [$box xMin] && $x < [$box xMax] && $y + $height > [$box yMin] && $y < [$box yMax]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr returned
        }
    }
    puts "ECO: [llength $new_insts] cells legalized, [llength $fillers] fillers lifted, [expr {[llength $fillers] - $returned}] of them gone"
    check_placement -verbose

    foreach inst $new_insts {
        set box [$inst getBBox]
        if {[$box xMax] > [$spine_box xMin] && [$box xMin] < [$spine_box xMax] &&
            ([$box yMax] <= $channel_low || [$box yMin] >= $channel_high)} {
            error "ECO: [$inst getName] was placed in the spine's rows"
        }
    }
}
place_new_cells $new_insts

# A new load on a net that the released layout already buffers takes the copy nearest to it: the nets
# that run from the channel to the north band (nf_abort, nf_threshold) have strong repeaters in the spine,
# while their drivers in the channel are small (nf_abort's INVx2 gave 469 ps at a new load in the north band).
set retargeted 0
foreach net $leaf_nets {
    if {[$net isSpecial] || [llength [$net getBTerms]] > 0} continue
    set tree [list $net]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set walk [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$walk getITerms] {
            if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]] ||
                [lsearch -exact $new_insts [$iterm getInst]] >= 0} continue
            set next [[[$iterm getInst] findITerm Y] getNet]
            if {$next eq "NULL" || [lsearch -exact $tree $next] >= 0} continue
            lappend tree $next
            lappend queue $next
        }
    }
    if {[llength $tree] < 2} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [lsearch -exact $new_insts [$iterm getInst]] < 0} continue
        lassign [[$iterm getInst] getLocation] x y
        set best $net
        set best_distance 1e18
        foreach candidate $tree {
            foreach other [$candidate getITerms] {
                if {![$other isOutputSignal]} continue
                lassign [[$other getInst] getLocation] dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best $candidate
                }
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            incr retargeted
            puts "ECO: [$iterm getName] from [$net getName] to [$best getName]"
        }
    }
}
puts "ECO: $retargeted new loads moved to the nearest buffered copy of their net"
global_connect

# Timing of the patch: extracted parasitics of the released layout, estimates for the new nets
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/start.spef
}
est::set_parasitics_src placement
report_stage ${output_stage}_before_repair

# Repair touches only what the patch made: new cells are sized and their nets buffered where the slew
# or a setup or hold margin asks for it.
set changed_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    if {![dict exists $connections $name] || [dict get $connections $name] ne $pins} {
        lappend changed_nets $net
    }
}
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set margin_pct [expr {round(100 * $electrical_margin)}]
repair_design -slew_margin $margin_pct -cap_margin $margin_pct -max_wire_length $max_wire_length -verbose
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# cells that repair added, from a start point off the partitions and the spine's rows, and with them
# every cell that repair resized, since a larger one may now overlap a filler
set repair_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] && [lsearch -exact $new_insts $inst] < 0} {
        $inst setLocation {*}[legal_point {*}[$inst getLocation]]
        lappend repair_insts $inst
    } elseif {[lsearch -exact $new_insts $inst] >= 0 ||
              [dict exists $cells $name] && [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
        lappend repair_insts $inst
    }
}
place_new_cells $repair_insts
global_connect

# what changed
set added 0
set resized 0
set moved {}
set unchanged_moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        incr added
        dict set moved $name 1
        continue
    }
    lassign [dict get $cells $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
        dict set moved $name 1
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        incr unchanged_moved
        dict set moved $name 1
    }
}
set removed 0
dict for {name value} $cells {
    if {[$block findInst $name] eq "NULL" && ![string match FILLER* [lindex $value 0]]} {
        incr removed
    }
}
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    set changed [expr {![dict exists $connections $name] || [dict get $connections $name] ne $pins}]
    foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} {
            set changed 1
        }
    }
    if {$changed} {
        dict set rerouted $name 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
set handle [open $report_dir/eco_changes.txt w]
puts $handle "cells_added $added"
puts $handle "cells_removed $removed"
puts $handle "cells_resized $resized"
puts $handle "unchanged_cells_moved $unchanged_moved"
puts $handle "nets_to_route [dict size $rerouted]"
puts $handle "wire_start_um [format %.1f [expr {$wire_length / double($dbu)}]]"
foreach name $removed_cells {
    puts $handle "removed $name"
}
foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]]} {
        puts $handle "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
}
foreach name [dict keys $rerouted] {
    puts $handle "route $name"
}
close $handle
puts "ECO: $added cells added, $removed removed, $resized resized, $unchanged_moved unchanged cells moved, [dict size $rerouted] nets to route"
if {$unchanged_moved > 0} {
    error "ECO: $unchanged_moved unchanged cells moved"
}

set handle [open $build_dir/${output_stage}_signatures.txt w]
dict for {name signature} $signatures {
    if {![dict exists $rerouted $name]} {
        puts $handle "$name $signature"
    }
}
close $handle
file delete $build_dir/eco_retry.txt
write_db $build_dir/eco_unrouted.odb
