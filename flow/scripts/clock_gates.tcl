# Clock gates split by location, for both levels' tree stages
#
# A gate that drives a thousand flops sits at the top of a deep subtree, so it is clocked some 180 ps
# ahead of its flops and its enable loses that much setup. Each gate is cloned until no copy drives
# more than fanout sinks, and each copy is placed at the centre of its own group.

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc location_groups {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [location_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [location_groups [lrange $sorted $half end] $limit]]
}

proc move_to_center {inst group} {
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setPlacementStatus PLACED
}

# Returns the number of copies added.
proc split_clock_gates {fanout} {
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set clones 0
    foreach gate $gates {
        set gated [[$gate findITerm GCLK] getNet]
        if {$gated eq "NULL"} continue
        set sinks {}
        foreach iterm [$gated getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                lappend sinks [list $iterm {*}[center [$iterm getInst]]]
            }
        }
        if {[llength $sinks] <= $fanout} continue
        set groups [location_groups $sinks $fanout]
        move_to_center $gate [lindex $groups 0]
        set index 0
        foreach group [lrange $groups 1 end] {
            incr index
            set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated getName]_$index"]
            [$clone findITerm GCLK] connect $net
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $net
            }
            move_to_center $clone $group
            incr clones
        }
    }
    puts "CTS: [llength $gates] clock gates, $clones copies added"
    return $clones
}

# Leaf groups of one level, for the partition's tree
#
# Every register group is clocked through exactly one cell at the first level below the tree: its clock
# gate, or for the ungated registers a buffer whose output stage matches the gate's. The tree is then
# built to those cells' inputs, so gated and ungated registers sit at the same depth.

# Groups of at most fanout sinks, cut by location into near-equal parts, and halved further until each
# one's estimated load is at most max_load (fF). The load counts pin_cap for each sink and wire_cap for
# each um of the group's half perimeter.
proc clock_groups {items fanout max_load pin_cap wire_cap} {
    set groups {}
    foreach group [cut_groups $items [expr {([llength $items] + $fanout - 1) / $fanout}]] {
        lappend groups {*}[load_groups $group $max_load $pin_cap $wire_cap]
    }
    return $groups
}

proc load_groups {items max_load pin_cap wire_cap} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
                     - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {[llength $items] <= 1 || [llength $items] * $pin_cap + $span * $wire_cap <= $max_load} {
        return [list $items]
    }
    set groups {}
    foreach half [cut_groups $items 2] {
        lappend groups {*}[load_groups $half $max_load $pin_cap $wire_cap]
    }
    return $groups
}

proc cut_groups {items count} {
    if {$count <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set first [expr {$count / 2}]
    set cut [expr {round([llength $sorted] * double($first) / $count)}]
    return [concat [cut_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                   [cut_groups [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc load_pins {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend sinks [list $iterm {*}[center [$iterm getInst]]]
        }
    }
    return $sinks
}

proc move_loads {group net} {
    foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
    }
}

# Returns the cells of the first level.
proc build_clock_leaves {root gate_cell buffer_cell fanout max_load pin_cap wire_cap} {
    set block [ord::get_db_block]
    set gate_master [[ord::get_db] findMaster $gate_cell]
    set buffer_master [[ord::get_db] findMaster $buffer_cell]
    set leaves {}

    # gated groups
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    foreach gate $gates {
        set gated [[$gate findITerm GCLK] getNet]
        if {$gated eq "NULL"} continue
        $gate swapMaster $gate_master
        set groups [clock_groups [load_pins $gated] $fanout $max_load $pin_cap $wire_cap]
        move_to_center $gate [lindex $groups 0]
        lappend leaves $gate
        set index 0
        foreach group [lrange $groups 1 end] {
            incr index
            set clone [odb::dbInst_create $block $gate_master "[$gate getName]_$index"]
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated getName]_$index"]
            [$clone findITerm GCLK] connect $net
            move_loads $group $net
            move_to_center $clone $group
            lappend leaves $clone
        }
    }
    set gate_count [llength $leaves]

    # ungated groups
    set ungated {}
    foreach item [load_pins $root] {
        set master [[[lindex $item 0] getInst] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        lappend ungated $item
    }
    set index 0
    foreach group [clock_groups $ungated $fanout $max_load $pin_cap $wire_cap] {
        set buffer [odb::dbInst_create $block $buffer_master clock_leaf_$index]
        set net [odb::dbNet_create $block clock_leaf_net_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $root
        [$buffer findITerm Y] connect $net
        move_loads $group $net
        move_to_center $buffer $group
        lappend leaves $buffer
        incr index
    }
    puts "CTS: [llength $gates] clock gates as $gate_count $gate_cell, [llength $ungated] ungated sinks behind $index $buffer_cell"
    return $leaves
}
