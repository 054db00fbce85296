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
