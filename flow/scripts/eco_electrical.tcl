# ECO repair of slew and capacitance on the extracted wires, shared by both levels' ECO rounds

# The kit's slew limit at every pin, and the margin that repair keeps inside it and inside each pin's
# capacitance limit. Derived in Desna-CE physical plan (ECO margins).
set slew_limit 320
set electrical_margin 0.10

# Pins whose slew on the extracted wires is within the margin of the limit. The timer lists them as
# violators of the limit lowered by the margin, which is put back afterwards.
proc slow_pins {report} {
    global slew_limit electrical_margin
    set_max_transition [expr {$slew_limit * (1 - $electrical_margin)}] [current_design]
    report_check_types -max_slew -violators > $report
    set_max_transition $slew_limit [current_design]
    set pins {}
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> pin slew]} {
            dict set pins $pin $slew
        }
    }
    close $handle
    return $pins
}

# the same cell with the drive that scales a slew down to 80% of the limit, or "" if the kit has none
proc stronger_master {master slew} {
    global slew_limit
    if {![regexp {^(.*x)(\d+)(p\d+)?(f?_ASAP7_75t_\w+)$} [$master getName] -> stem drive fraction suffix]} {
        return ""
    }
    set needed [expr {$drive * $slew / (0.8 * $slew_limit)}]
    foreach candidate {2 3 4 5 6 8 10 12 16} {
        if {$candidate > $drive && $candidate >= $needed} {
            set found [[ord::get_db] findMaster $stem$candidate$suffix]
            if {$found ne "NULL"} {
                return $found
            }
        }
    }
    return ""
}

# the net's driving instance terminal, or NULL for a port or a macro
proc cell_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
            return $iterm
        }
    }
    return NULL
}

# A repeater of the given master placed at the centre of the loads, which it takes from the net. The
# new net keeps the old one's don't-touch flag.
proc insert_repeater {net loads master name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set driven [odb::dbNet_create $block ${name}_net]
    if {$buffer eq "NULL" || $driven eq "NULL"} {
        error "ECO: $name is taken"
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    set xs {}
    set ys {}
    foreach load $loads {
        lassign [[$load getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        $load disconnect
        $load connect $driven
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $driven
    $net setDoNotTouch $kept
    $driven setDoNotTouch $kept
    set driver [cell_driver $net]
    if {[llength $loads] == 1 && $driver ne "NULL"} {
        # one load: halfway to it, so that each half has a quarter of the wire's delay
        lassign [[$driver getInst] getLocation] x0 y0
        lappend xs $x0
        lappend ys $y0
    }
    set count [llength $xs]
    $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double($count))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double($count))}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Each slow pin is repaired on its net, whatever the net's pin count. A slow driver takes a stronger
# drive. Slow loads take a stronger driver when every load of the net is slow, and otherwise a repeater
# at their centre, which also serves where the driver is a port or a macro or has no stronger drive.
proc repair_slow_pins {pins repeater_name prefix} {
    set db [ord::get_db]
    set repeater_master [$db findMaster $repeater_name]
    set slow_loads {}
    set resized 0
    set repeaters 0
    dict for {pin slew} $pins {
        set found [get_pins -quiet $pin]
        if {[llength $found] != 1} {
            error "ECO: no pin $pin"
        }
        set iterm [sta::sta_to_db_pin $found]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "ECO: $pin is on no net"
        }
        if {[$iterm isOutputSignal]} {
            set master [stronger_master [[$iterm getInst] getMaster] $slew]
            if {$master eq ""} {
                error "ECO: no cell stronger than [[[$iterm getInst] getMaster] getName] for $pin"
            }
            puts "ECO: [[$iterm getInst] getName] from [[[$iterm getInst] getMaster] getName] to [$master getName]"
            [$iterm getInst] swapMaster $master
            incr resized
            continue
        }
        dict lappend slow_loads [$net getName] [list $iterm $slew]
    }
    set block [ord::get_db_block]
    dict for {name entries} $slow_loads {
        set net [$block findNet $name]
        set loads [lmap entry $entries {lindex $entry 0}]
        set worst [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
        set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set driver [cell_driver $net]
        if {$driver ne "NULL" && [llength $sinks] > 1 && [llength $loads] == [llength $sinks] &&
            [llength [$net getBTerms]] == 0} {
            set master [stronger_master [[$driver getInst] getMaster] $worst]
            if {$master ne ""} {
                puts "ECO: [[$driver getInst] getName] from [[[$driver getInst] getMaster] getName] to [$master getName], for [llength $loads] slow loads"
                [$driver getInst] swapMaster $master
                incr resized
                continue
            }
        }
        insert_repeater $net $loads $repeater_master ${prefix}_$repeaters
        incr repeaters
    }
    puts "ECO: [dict size $pins] slow pins, $resized drivers resized, $repeaters repeaters"
    global_connect
}

# Drivers within the margin of their capacitance limit. The timer reports only the worst pin's slack
# against its limit, so the drivers are resized one at a time, worst first.
proc repair_capacitance {report} {
    global electrical_margin
    set resized 0
    while {[sta::max_capacitance_check_slack_limit] < $electrical_margin} {
        report_check_types -max_capacitance > $report
        set pin ""
        set handle [open $report]
        while {[gets $handle line] >= 0} {
            if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+} $line -> pin capacitance]} break
        }
        close $handle
        set found [get_pins -quiet $pin]
        if {[llength $found] != 1} {
            error "ECO: the pin nearest its capacitance limit could not be read from $report"
        }
        set inst [[sta::sta_to_db_pin $found] getInst]
        # more drive for the same load: the slew argument only sets how much
        set master [stronger_master [$inst getMaster] 320]
        if {$master eq "" || $resized >= 100} {
            error "ECO: $pin is within the capacitance margin and its driver can't be resized"
        }
        puts "ECO: [$inst getName] from [[$inst getMaster] getName] to [$master getName], for its load"
        $inst swapMaster $master
        incr resized
    }
    puts "ECO: $resized drivers resized for capacitance, worst slack [format %.1f [expr {100 * [sta::max_capacitance_check_slack_limit]}]]% of the limit"
    return $resized
}

# Pins over the limits themselves, which a last round must not leave.
proc electrical_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Scan-enable nets next to the cells that a round adds or moves
#
# SDFHx1's SE pin is an M2 bar along its bottom edge, at the row boundary. With a new cell in the row
# across that edge, an SE net that kept its wire lost its access point in the router's first pass
# (DRT-1231 at u_golay/u_stages_1_2/u_delay/g_history.history[336]$_DFF_P_/SE, next to a hold buffer
# added above it). Those nets lose their wires before routing, so the router gives them new access.
proc scan_enable_nets_near {changed} {
    set block [ord::get_db_block]
    set row_height [[lindex [$block getRows] 0] getBBox]
    set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
    set rows {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] $inst
    }
    set nets {}
    foreach name $changed {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set box [$inst getBBox]
        foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [$box yMax]] {
            if {![dict exists $rows $y]} continue
            foreach flop [dict get $rows $y] {
                set flop_box [$flop getBBox]
                if {[$flop_box xMax] < [$box xMin] || [$flop_box xMin] > [$box xMax]} continue
                set net [[$flop findITerm SE] getNet]
                if {$net ne "NULL"} {
                    dict set nets [$net getName] 1
                }
            }
        }
    }
    return [dict keys $nets]
}

# Nets that the router left with a violation in the round before, from its report
proc violating_nets {report} {
    if {![file exists $report]} {
        error "ECO: no routing violation report $report"
    }
    set block [ord::get_db_block]
    set nets {}
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach source [regexp -all -inline {net:\S+} $sources] {
            set net [$block findNet [string range $source 4 end]]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] 1
            }
        }
    }
    close $handle
    return [dict keys $nets]
}
