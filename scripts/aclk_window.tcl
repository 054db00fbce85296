# Offset window of aclk against clk at the pins of the flat desna_ce, and the clock-to-output of a divider
# From the project root: sta -no_init -no_splash -exit scripts/aclk_window.tcl

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set script [file normalize [info script]]
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
cd $project_dir

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Inputs, as for scripts/flat_timing.tcl. A parasitics path may hold {corner}, which becomes SS or FF.
set top desna_ce
set partition ce_chain
set top_netlist [setting FLAT_TOP_NETLIST build/desna_ce/final.v]
set top_spef [setting FLAT_TOP_SPEF build/desna_ce/final.spef]
set partition_netlist [setting FLAT_PARTITION_NETLIST build/ce_chain/final.v]
set partition_spef [setting FLAT_PARTITION_SPEF build/ce_chain/final.spef]
set work [setting ACLK_WORK build/checks/aclk_window]
set record [setting ACLK_RECORD runs/aclk_window.rst]
set timeout [setting FLAT_TIMEOUT 3600]

set corners {slow fast}
set vts {L R SL}
set macros {fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64}

# Divide-by-two flops of the kit: QN feeds D back, and drives the root buffer of the aclk tree. The
# first is the one the window is judged against.
set dividers {DFFHQNx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_L}
set root_buffer BUFx4_ASAP7_75t_L
set divider_wire [setting ACLK_DIVIDER_WIRE 2.0]

proc parasitics {path corner} {
    return [string map [list "{corner}" [dict get {slow SS fast FF} $corner]] $path]
}

proc read_libraries {corner} {
    global platform_dir vts macros
    if {[llength [info commands suppress_message]]} {
        source $platform_dir/liberty_suppressions.tcl
    }
    set tag [dict get {slow SS fast FF} $corner]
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
}

# ---------------------------------------------------------------------------------------------------
# Divider session: ACLK_SESSION is "divider CORNER"
# ---------------------------------------------------------------------------------------------------

if {[info exists ::env(ACLK_SESSION)] && [lindex $::env(ACLK_SESSION) 0] eq "divider"} {
    set corner [lindex $::env(ACLK_SESSION) 1]
    set output $::env(ACLK_RESULT)
    read_libraries $corner

    # one divider per flop, each with its own clock input and root buffer
    set netlist [file join $work divider_$corner.v]
    set handle [open $netlist w]
    puts $handle "module aclk_dividers ([join [lmap cell $dividers {string cat clk_$cell}] {, }]);"
    foreach cell $dividers {
        puts $handle "  input clk_$cell;"
    }
    foreach cell $dividers {
        set scan [expr {[string match SDF* $cell] ? ", .SE(1'b0), .SI(1'b0)" : ""}]
        puts $handle "  wire aclk_$cell, tree_$cell;"
        puts $handle "  $cell flop_$cell (.CLK(clk_$cell), .D(aclk_$cell), .QN(aclk_$cell)$scan);"
        puts $handle "  $root_buffer root_$cell (.A(aclk_$cell), .Y(tree_$cell));"
    }
    puts $handle "endmodule"
    close $handle
    read_verilog $netlist
    link_design aclk_dividers

    # The modem's clock reaches the divider through a BUFx4, as the block's constraints assume for
    # its own clock pins.
    set result [open $output.new w]
    foreach cell $dividers {
        set clock_port [get_ports clk_$cell]
        create_clock -name clk_$cell -period 852.27 $clock_port
        set_driving_cell -lib_cell $root_buffer -pin Y $clock_port
        set_load $divider_wire [get_nets aclk_$cell]
    }
    set_propagated_clock [all_clocks]
    # Arrival properties need the timing to be up to date.
    sta::worst_slack_cmd max
    foreach cell $dividers {
        set clock_pin [get_pins flop_$cell/CLK]
        set output_pin [get_pins flop_$cell/QN]
        sta::redirect_string_begin
        report_net -digits 3 aclk_$cell
        if {![regexp {Total capacitance: (?:[0-9.]+-)?([0-9.]+)} [sta::redirect_string_end] -> load]} {
            error "no capacitance for the net of $cell"
        }
        foreach edge {rise fall} {
            set values {}
            foreach side {min max} {
                set launch [get_property $clock_pin arrival_${side}_rise]
                lappend values [expr {[get_property $output_pin arrival_${side}_$edge] - $launch}]
            }
            puts $result [list divider $cell $edge {*}[lmap value $values {format %.1f $value}] \
                              [format %.1f [get_property $clock_pin slew_max_rise]] $load]
        }
    }
    close $result
    file rename -force $output.new $output
    exit 0
}

# ---------------------------------------------------------------------------------------------------
# Flat session: ACLK_SESSION is "flat CORNER", the functional mode loaded as in scripts/flat_timing.tcl
# ---------------------------------------------------------------------------------------------------

if {[info exists ::env(ACLK_SESSION)]} {
    set corner [lindex $::env(ACLK_SESSION) 1]
    set output $::env(ACLK_RESULT)
    set divider_offset $::env(ACLK_DIVIDER_OFFSET)
    read_libraries $corner

    # netlists
    read_verilog $partition_netlist
    read_verilog $top_netlist
    link_design $top
    set instances {}
    foreach inst [get_cells *] {
        if {[get_property $inst ref_name] eq $partition} {
            lappend instances [get_full_name $inst]
        }
    }
    set instances [lsort $instances]
    if {![llength $instances]} {
        error "no $partition instances in $top_netlist"
    }

    # Copies the header and name map of a SPEF, and the nets that reach a port of the design but no pin
    # of the named instances (the same selection as in flat timing).
    proc port_nets_spef {source target skip} {
        set input [open $source]
        set output [open $target w]
        set skipped {}
        set block {}
        set in_net 0
        set to_port 0
        set crossing 0
        set count 0
        while {[gets $input line] >= 0} {
            if {!$in_net} {
                if {[string match {\*D_NET *} $line]} {
                    set in_net 1
                    set block [list $line]
                    set to_port 0
                    set crossing 0
                    continue
                }
                if {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name] && $name in $skip} {
                    lappend skipped $index
                }
                puts $output $line
                continue
            }
            lappend block $line
            if {[string match {\*P *} $line]} {
                set to_port 1
            } elseif {[regexp {^\*I (\S+):} $line -> owner] && ($owner in $skipped || $owner in $skip)} {
                set crossing 1
            } elseif {[string match {\*END*} $line]} {
                if {$to_port && !$crossing} {
                    puts $output [join $block "\n"]
                    puts $output ""
                    incr count
                }
                set in_net 0
            }
        }
        close $input
        close $output
        return $count
    }

    # Parasitics, then the SDC, then the top's port nets again, which the SDC's port loads drop. The
    # partitions' files are read once for each instance.
    if {$top_spef ne "none"} {
        read_spef [parasitics $top_spef $corner]
    }
    foreach inst $instances {
        read_spef -path $inst [parasitics $partition_spef $corner]
    }
    set ::clock_tree_built 1
    read_sdc constraints/${top}_func.sdc
    # The window counts from aligned pins, so the constraints' range for a divider's offset is taken off.
    set_clock_latency -source 0 [get_clocks aclk]
    set memories [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64 */fakeregfile_64x64}]
    set_timing_derate -early -cell_delay 0.90 $memories
    set_timing_derate -late -cell_delay 1.10 $memories

    # SI is left out once every scan flop's SE is shown to be at 0, as in flat timing.
    set enables {}
    foreach pin [get_pins -hierarchical -filter "lib_pin_name == SE" *] {
        dict set enables [get_full_name [get_cells -of_objects $pin]] $pin
    }
    set scan_inputs [get_pins -hierarchical -filter "lib_pin_name == SI" *]
    if {![llength $scan_inputs]} {
        error "scan flops: no SI pins found"
    }
    foreach pin $scan_inputs {
        set flop [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $enables $flop]} {
            error "scan flop $flop has no SE pin"
        }
        set value [sta::pin_sim_logic_value [dict get $enables $flop]]
        if {$value ne "0"} {
            error "scan flop $flop has SE at $value in the functional mode"
        }
    }
    set_false_path -to $scan_inputs

    set_propagated_clock [all_clocks]
    if {$top_spef ne "none"} {
        set ports_spef [file join $work flat_${corner}_ports.spef]
        port_nets_spef [parasitics $top_spef $corner] $ports_spef $instances
        read_spef $ports_spef
    }

    # Every driver with a load must be annotated in full.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set section ""
    set unannotated {}
    set partial {}
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found \d+ unannotated} $line]} {
            set section unannotated
        } elseif {[regexp {^Found \d+ partially} $line]} {
            set section partial
        } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> driver]} {
            lappend $section $driver
        }
    }
    set bare 0
    foreach driver $unannotated {
        set pin [get_pins -quiet $driver]
        if {[llength $pin]} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[llength [get_ports -quiet $driver]]} {
            set net [get_nets -quiet $driver]
        } else {
            error "unannotated driver $driver not found"
        }
        if {![llength $net] || $net eq "NULL"} {
            continue
        }
        sta::redirect_string_begin
        report_net [get_full_name $net]
        if {![regexp {Number of loads: (\d+)} [sta::redirect_string_end] -> loads]} {
            error "no load count for the net of $driver"
        }
        if {$loads > 0} {
            incr bare
        }
    }
    if {$bare || [llength $partial]} {
        error "parasitics: $bare loaded drivers without parasitics, [llength $partial] partially annotated"
    }

    # Worst path of each check between the two clocks: {slack count startpoint endpoint}. Only the
    # worst path to each endpoint is kept.
    set checks {{clk aclk max} {clk aclk min} {aclk clk max} {aclk clk min}}
    proc crossing {from to side {limit 1000000}} {
        set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
                      -group_path_count $limit -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            return {}
        }
        set found {}
        foreach end $ends {
            set slack [get_property $end slack]
            if {![string is double -strict $slack] || abs($slack) > 1e20} {
                error "unparsed slack $slack on a $from to $to $side path"
            }
            lappend found [list $slack [get_full_name [get_property $end startpoint]] \
                               [get_full_name [get_property $end endpoint]]]
        }
        return [lsort -real -index 0 $found]
    }

    proc measure {} {
        global checks
        set values {}
        foreach check $checks {
            set paths [crossing {*}$check]
            if {![llength $paths]} {
                error "no [lindex $check 2] paths from [lindex $check 0] to [lindex $check 1]"
            }
            dict set values $check [list {*}[lindex $paths 0] [llength $paths]]
        }
        return $values
    }

    # A late aclk adds its offset to the slack of clk to aclk setup and aclk to clk hold, and takes it
    # from the other two. The limits are found on the aligned clocks, then aclk's source latency is
    # moved to them until the binding check sits at 0 ps.
    set result [open $output.new w]
    set aligned [measure]
    dict for {check value} $aligned {
        puts $result [list aligned {*}$check {*}$value]
    }
    set binding [dict create late {{clk aclk min} {aclk clk max}} early {{clk aclk max} {aclk clk min}}]
    foreach direction {late early} {
        set sign [expr {$direction eq "late" ? 1 : -1}]
        set offset 0.0
        for {set step 0} {$step < 5} {incr step} {
            set values [expr {$step ? [measure] : $aligned}]
            set worst [tcl::mathfunc::min {*}[lmap check [dict get $binding $direction] {lindex [dict get $values $check] 0}]]
            puts $result [list step $direction $step $offset $worst]
            if {abs($worst) < 0.05} break
            set offset [expr {$offset + $sign * $worst}]
            set_clock_latency -source $offset [get_clocks aclk]
        }
        if {abs($worst) >= 0.05} {
            error "the $direction limit did not settle, $worst ps left at $offset ps"
        }
        dict for {check value} $values {
            puts $result [list limit $direction $offset {*}$check {*}$value]
        }

        # one ps further, the binding check must fail
        set_clock_latency -source [expr {$offset + $sign}] [get_clocks aclk]
        dict for {check value} [measure] {
            puts $result [list beyond $direction [expr {$offset + $sign}] {*}$check {*}$value]
        }
    }

    # aclk late by the divider's clock-to-output: every failing path
    set_clock_latency -source $divider_offset [get_clocks aclk]
    foreach check [dict get $binding late] {
        set failing {}
        foreach path [crossing {*}$check] {
            if {[lindex $path 0] < 0} {
                lappend failing $path
            }
        }
        puts $result [list divider_check $divider_offset {*}$check [llength $failing]]
        foreach path $failing {
            puts $result [list divider_path $divider_offset {*}$check {*}$path]
        }
    }

    # worst crossing paths on the aligned clocks, in full and in short for the record
    set_clock_latency -source 0 [get_clocks aclk]
    set paths_file [file rootname $output].paths
    file delete $paths_file
    foreach check $checks {
        lassign $check from to side
        report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 >> $paths_file
        report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -format full -digits 1 \
            > [file rootname $output].[join $check _].path
    }
    close $result
    file rename -force $output.new $output
    exit 0
}

# ---------------------------------------------------------------------------------------------------
# Driver: the dividers, then the flat block, one session per corner
# ---------------------------------------------------------------------------------------------------

set failures 0
set failed {}
proc verdict {name passed detail} {
    global failures failed
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
    if {!$passed} {
        incr failures
        lappend failed "$name: $detail"
    }
}

set missing {}
foreach path [list $top_netlist $partition_netlist] {
    if {![file exists $path]} {
        lappend missing $path
    }
}
foreach corner $corners {
    foreach path [list $top_spef $partition_spef] {
        if {$path ne "none" && ![file exists [parasitics $path $corner]]} {
            lappend missing [parasitics $path $corner]
        }
    }
}
if {[llength $missing]} {
    verdict inputs 0 "missing [join [lsort -unique $missing] {, }]"
    exit 1
}
file mkdir $work

# Runs one session and returns its result lines, or fails it.
proc session {role corner} {
    global work timeout script
    set name ${role}_$corner
    set output [file join $work $name.txt]
    set log [file join $work $name.log]
    file delete -force $output
    set ::env(ACLK_SESSION) [list $role $corner]
    set ::env(ACLK_RESULT) $output
    set status [catch {exec timeout $timeout sta -no_init -no_splash -exit $script > $log 2>@1}]
    unset ::env(ACLK_SESSION)
    if {$status || ![file exists $output]} {
        set reason ""
        if {![catch {open $log} handle]} {
            foreach line [split [read $handle] "\n"] {
                if {[string match Error* $line]} {
                    set reason "$line; "
                }
            }
            close $handle
        }
        verdict "session $name" 0 "no result, ${reason}see $log"
        return {}
    }
    set handle [open $output]
    set lines [lmap line [split [read $handle] "\n"] {expr {[llength $line] ? $line : [continue]}}]
    close $handle
    return $lines
}

# divider clock-to-output: {corner cell edge} {min max slew load}
set divider {}
foreach corner $corners {
    foreach line [session divider $corner] {
        lassign $line kind cell edge minimum maximum slew load
        if {$kind ne "divider" || ![string is double -strict $maximum]} {
            verdict "divider $corner" 0 "unparsed line: $line"
            continue
        }
        dict set divider [list $corner $cell $edge] [list $minimum $maximum $slew $load]
    }
}
set primary [lindex $dividers 0]
foreach corner $corners {
    if {![dict exists $divider [list $corner $primary rise]]} {
        verdict "divider $corner" 0 "no clock-to-output for $primary"
        exit 1
    }
}

# flat block, aclk moved by the primary divider's latest rising clock-to-output for the failing paths
set flat {}
foreach corner $corners {
    set ::env(ACLK_DIVIDER_OFFSET) [lindex [dict get $divider [list $corner $primary rise]] 1]
    dict set flat $corner [session flat $corner]
}

set labels {{clk aclk max} {clk to aclk setup} {clk aclk min} {clk to aclk hold}
            {aclk clk max} {aclk to clk setup} {aclk clk min} {aclk to clk hold}}
set window {}
foreach corner $corners {
    set lines [dict get $flat $corner]
    if {![llength $lines]} continue
    foreach line $lines {
        set kind [lindex $line 0]
        switch $kind {
            aligned {
                lassign $line - from to side slack start end count
                dict set window $corner aligned [list $from $to $side] [list $slack $start $end $count]
            }
            limit {
                lassign $line - direction offset from to side slack start end count
                dict set window $corner $direction offset $offset
                dict set window $corner $direction checks [list $from $to $side] [list $slack $start $end $count]
            }
            beyond {
                lassign $line - direction offset from to side slack
                dict set window $corner beyond $direction [list $from $to $side] $slack
            }
            divider_check {
                lassign $line - offset from to side count
                dict set window $corner divider [list $from $to $side] count $count
                dict set window $corner divider [list $from $to $side] paths {}
            }
            divider_path {
                lassign $line - offset from to side slack start end
                dict with window $corner divider [list $from $to $side] {
                    lappend paths [list $slack $start $end]
                }
            }
            step {}
            default {
                verdict "flat $corner" 0 "unparsed line: $line"
            }
        }
    }
    foreach part {aligned late early beyond divider} {
        if {![dict exists $window $corner $part]} {
            verdict "flat $corner" 0 "no $part lines in [file join $work flat_$corner.txt]"
            dict unset window $corner
            break
        }
    }
}

# verdicts
set binding [dict create late {{clk aclk min} {aclk clk max}} early {{clk aclk max} {aclk clk min}}]
foreach corner $corners {
    if {![dict exists $window $corner]} continue
    set tag [dict get {slow SS fast FF} $corner]
    set counts [lmap check [dict keys [dict get $window $corner aligned]] {lindex [dict get $window $corner aligned $check] 3}]
    verdict "$tag crossing paths" [expr {[tcl::mathfunc::min {*}$counts] > 0}] \
        "[join [lmap {check label} $labels {string cat "$label [lindex [dict get $window $corner aligned $check] 3]"}] {, }] endpoints"
    foreach direction {late early} {
        set offset [dict get $window $corner $direction offset]
        set worst {}
        foreach check [dict get $binding $direction] {
            set value [dict get $window $corner $direction checks $check]
            if {$worst eq "" || [lindex $value 0] < [lindex $worst 1]} {
                set worst [list $check {*}$value]
            }
        }
        lassign $worst check slack start end
        dict set window $corner $direction bound [list $check $slack $start $end]
        set beyond [tcl::mathfunc::min {*}[lmap other [dict get $binding $direction] {dict get $window $corner beyond $direction $other}]]
        verdict "$tag $direction limit" [expr {$offset * ($direction eq "late" ? 1 : -1) >= 0 && $beyond < 0}] \
            "aclk [format %.1f [expr {abs($offset)}]] ps $direction, bound by [dict get $labels $check] from $start to $end\
             ([format %.1f [expr {abs($slack) < 0.05 ? 0 : $slack}]] ps at the limit, [format %.1f $beyond] ps 1 ps beyond)"
    }
    set tco [lindex [dict get $divider [list $corner $primary rise]] 1]
    set late [dict get $window $corner late offset]
    set failing [lmap check [dict get $binding late] {
        set count [dict get $window $corner divider $check count]
        if {!$count} continue
        set worst [lindex [dict get $window $corner divider $check paths] 0]
        string cat "[dict get $labels $check] $count endpoints, worst [format %.1f [lindex $worst 0]] ps at [lindex $worst 2]"
    }]
    verdict "$tag divider" [expr {$tco <= $late}] \
        "$primary rises [format %.1f $tco] ps after clk, the window allows [format %.1f $late] ps late[expr {[llength $failing] ? "; failing: [join $failing {; }]" : ""}]"
}

# run record
proc table {header rows} {
    set widths [lmap column $header {string length $column}]
    foreach row $rows {
        set index 0
        foreach value $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach row [list $header $rule {*}$rows] {
        if {$row eq $rule} {
            lappend lines $rule
            continue
        }
        lappend lines [string trimright [join [lmap value $row width $widths {format "%-${width}s" $value}] "  "]]
    }
    lappend lines $rule
    return [join $lines "\n"]
}

set rst [open $record.new w]
puts $rst "aclk offset window"
puts $rst "=================="
puts $rst ""
puts $rst "The flat ``$top`` was timed in the functional mode with ``aclk`` moved against ``clk`` at the pins, by a"
puts $rst "source latency on ``aclk``, at SS and FF. The constraints are those of the sign-off, with 25 ps of setup and"
puts $rst "8 ps of hold uncertainty, so the window is what is left beyond them. A late ``aclk`` gives clk to aclk setup"
puts $rst "and aclk to clk hold more slack and takes it from the other two checks. Each limit was found on the aligned"
puts $rst "clocks and checked by timing the block again with ``aclk`` at the limit and 1 ps beyond."
puts $rst ""
puts $rst "The block was read as by flat timing, from these netlists and parasitics ({corner} is SS or FF):"
puts $rst ""
puts $rst [table {level netlist parasitics} [list [list $top $top_netlist $top_spef] [list $partition $partition_netlist $partition_spef]]]
puts $rst ""
puts $rst "The files as read (sha256, first 16 digits):"
puts $rst ""
set files [list $top_netlist $partition_netlist]
foreach corner $corners {
    foreach path [list $top_spef $partition_spef] {
        if {$path ne "none"} {
            lappend files [parasitics $path $corner]
        }
    }
}
puts $rst [table {file sha256} [lmap path [lsort -unique $files] {list $path [string range [lindex [exec sha256sum $path] 0] 0 15]}]]
puts $rst ""
puts $rst "Worst slack of every check between the two clocks on the aligned clocks, in ps, with the number of endpoints:"
puts $rst ""
set rows {}
foreach {check label} $labels {
    set row [list $label]
    foreach corner $corners {
        if {[dict exists $window $corner aligned $check]} {
            lassign [dict get $window $corner aligned $check] slack start end count
            lappend row [format %.1f $slack] $count
        } else {
            lappend row none none
        }
    }
    lappend rows $row
}
puts $rst [table {check {SS slack} {SS endpoints} {FF slack} {FF endpoints}} $rows]
puts $rst ""
puts $rst "Window, the offsets of ``aclk`` against ``clk`` at which the first check between them reaches 0 ps:"
puts $rst ""
set rows {}
foreach corner $corners {
    if {![dict exists $window $corner]} {
        lappend rows [list [dict get {slow SS fast FF} $corner] none none none none]
        continue
    }
    foreach direction {late early} {
        lassign [dict get $window $corner $direction bound] check slack start end
        lappend rows [list [dict get {slow SS fast FF} $corner] $direction \
                          [format %.1f [expr {abs([dict get $window $corner $direction offset])}]] \
                          [dict get $labels $check] "$start to $end"]
    }
}
puts $rst [table {corner aclk {limit (ps)} {binding check} {binding path}} $rows]
puts $rst ""
puts $rst "Clock-to-output of divide-by-two flops of the kit, from the platform's Liberty at each corner. QN feeds D back"
puts $rst "and drives a $root_buffer as the root of the ``aclk`` tree, with $divider_wire fF of wire on the net. The"
puts $rst "flop's clock comes through a $root_buffer, as the block's constraints assume for its clock pins. The window is"
puts $rst "judged against the latest rising edge of $primary."
puts $rst ""
set rows {}
foreach cell $dividers {
    set row [list $cell]
    foreach corner $corners {
        lassign [dict get $divider [list $corner $cell rise]] minimum maximum slew load
        lappend row "$minimum to $maximum" $load $slew
    }
    lappend rows $row
}
puts $rst [table {flop {SS rise (ps)} {SS load (fF)} {SS CLK slew (ps)} {FF rise (ps)} {FF load (fF)} {FF CLK slew (ps)}} $rows]
puts $rst ""
foreach corner $corners {
    if {![dict exists $window $corner]} continue
    set tag [dict get {slow SS fast FF} $corner]
    set tco [lindex [dict get $divider [list $corner $primary rise]] 1]
    set late [dict get $window $corner late offset]
    if {$tco <= $late} {
        puts $rst "At $tag the window holds the divider, [format %.1f $tco] ps against [format %.1f $late] ps."
        puts $rst ""
        continue
    }
    puts $rst "At $tag the window does not hold the divider, [format %.1f $tco] ps against [format %.1f $late] ps. With ``aclk``"
    puts $rst "[format %.1f $tco] ps late these endpoints fail (at most 50 of each check):"
    puts $rst ""
    set rows {}
    foreach check [dict get $binding late] {
        foreach path [lrange [dict get $window $corner divider $check paths] 0 49] {
            lassign $path slack start end
            lappend rows [list [dict get $labels $check] [format %.1f $slack] $start $end]
        }
    }
    set counts [lmap check [dict get $binding late] {string cat "[dict get $window $corner divider $check count] [dict get $labels $check]"}]
    puts $rst [table {check {slack (ps)} startpoint endpoint} $rows]
    puts $rst ""
    puts $rst "Failing endpoints in all: [join $counts {, }]."
    if {[dict exists $window slow] && [dict exists $window fast]} {
        set margins [lmap {check label} {{clk aclk max} {clk to aclk} {aclk clk max} {aclk to clk}} {
            string cat "$label [format %.1f [lindex [dict get $window slow aligned $check] 0]] ps at SS and\
                        [format %.1f [lindex [dict get $window fast aligned $check] 0]] ps at FF"
        }]
        puts $rst "On the aligned clocks the least setup slack is [join $margins {, and }]."
    }
    puts $rst ""
}
# the path that bounds the narrowest late limit, as reported on the aligned clocks
set narrowest {}
foreach corner $corners {
    if {[dict exists $window $corner] && ($narrowest eq "" ||
            [dict get $window $corner late offset] < [dict get $window $narrowest late offset])} {
        set narrowest $corner
    }
}
if {$narrowest ne ""} {
    set check [lindex [dict get $window $narrowest late bound] 0]
    set report [file join $work flat_$narrowest.[join $check _].path]
    if {[catch {open $report} handle]} {
        verdict "path report" 0 "no $report"
    } else {
        set lines [split [string trim [read $handle] "\n"] "\n"]
        close $handle
        puts $rst "The [dict get $labels $check] path that bounds the window at [dict get {slow SS fast FF} $narrowest], on the aligned clocks:"
        puts $rst ""
        puts $rst "::"
        puts $rst ""
        foreach line $lines {
            puts $rst [string trimright "    $line"]
        }
        puts $rst ""
    }
}

puts $rst "The check is seen to fail on a bad input with FLAT_TOP_SPEF pointed at a copy of the top's SPEF that is cut"
puts $rst "at the end of a net, part way through. Both flat sessions then stop at the annotation check, and"
puts $rst "make aclk-window exits with an error."
puts $rst ""
if {[llength $failed]} {
    puts $rst "The run failed:"
    puts $rst ""
    foreach line $failed {
        puts $rst "- $line"
    }
    puts $rst ""
}
puts $rst "This page is written by scripts/aclk_window.tcl (make aclk-window), which fails when it cannot read an input,"
puts $rst "finds no paths between the clocks, finds the aligned clocks outside the window or the divider outside it. The"
puts $rst "worst paths in full are in [file join $work {flat_{corner}.paths}]."
close $rst
file rename -force $record.new $record
puts "note: run record in $record"

puts "aclk window $top: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures > 0}]
