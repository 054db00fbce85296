# Channels between the ce_chain partitions of the placed top: DATABASE=X.odb openroad -exit scripts/check_channels.tcl

set partition ce_chain
set partition_count 4
set channel_limit 12.0

set failures 0
proc verdict {name passed detail} {
    global failures
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

set database build/desna_ce/final.odb
if {[info exists ::env(DATABASE)]} {
    set database $::env(DATABASE)
}
if {![file exists $database]} {
    verdict channels 0 "$database does not exist"
    exit 1
}
if {[catch {read_db $database} message]} {
    verdict channels 0 "could not read $database: $message"
    exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# partition outlines in um
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} continue
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        verdict "placement [$inst getName]" 0 "not placed"
        continue
    }
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($value) / $dbu}
    }]]
}
set boxes [lsort -index 0 $boxes]
verdict partitions [expr {[llength $boxes] == $partition_count}] \
    "[llength $boxes] placed instances of $partition, $partition_count expected"

# Two partitions face each other across a channel when their outlines overlap along one axis and no
# third partition lies in the gap. Diagonal neighbours share no channel.
proc overlaps {a1 a2 b1 b2} {
    return [expr {min($a2, $b2) - max($a1, $b1)}]
}

set channels 0
for {set i 0} {$i < [llength $boxes]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
        lassign [lindex $boxes $i] first ax1 ay1 ax2 ay2
        lassign [lindex $boxes $j] second bx1 by1 bx2 by2
        set across_x [overlaps $ax1 $ax2 $bx1 $bx2]
        set across_y [overlaps $ay1 $ay2 $by1 $by2]
        set name "channel $first $second"
        if {$across_x > 0 && $across_y > 0} {
            verdict $name 0 "the outlines overlap"
            continue
        }
        if {$across_y > 0} {
            set width [expr {-$across_x}]
            set gap [list [expr {min($ax2, $bx2)}] [expr {max($ay1, $by1)}] [expr {max($ax1, $bx1)}] [expr {min($ay2, $by2)}]]
            set direction "east-west"
        } elseif {$across_x > 0} {
            set width [expr {-$across_y}]
            set gap [list [expr {max($ax1, $bx1)}] [expr {min($ay2, $by2)}] [expr {min($ax2, $bx2)}] [expr {max($ay1, $by1)}]]
            set direction "north-south"
        } else {
            continue
        }
        lassign $gap gx1 gy1 gx2 gy2
        set between 0
        foreach other $boxes {
            lassign $other other_name ox1 oy1 ox2 oy2
            if {$other_name in [list $first $second]} continue
            if {[overlaps $gx1 $gx2 $ox1 $ox2] > 0 && [overlaps $gy1 $gy2 $oy1 $oy2] > 0} {
                set between 1
            }
        }
        if {$between} continue
        incr channels
        verdict $name [expr {$width <= $channel_limit + 1e-6}] \
            "[format %.3f $width] um $direction (limit [format %.0f $channel_limit] um)"
    }
}
if {$channels == 0} {
    verdict channels 0 "no two partitions face each other"
}

exit [expr {$failures > 0}]
