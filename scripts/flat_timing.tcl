# Flat timing of desna_ce from both levels' netlists and parasitics, and the partition's port budget table.
# From the project root: sta -no_init -no_splash -exit scripts/flat_timing.tcl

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

# Inputs. A parasitics path may hold {corner}, which becomes SS or FF as in a signoff run's folders.
set top desna_ce
set partition ce_chain
set top_netlist [setting FLAT_TOP_NETLIST build/desna_ce/final.v]
set top_spef [setting FLAT_TOP_SPEF build/desna_ce/final.spef]
set partition_netlist [setting FLAT_PARTITION_NETLIST build/ce_chain/final.v]
set partition_spef [setting FLAT_PARTITION_SPEF build/ce_chain/final.spef]
set work [setting FLAT_WORK build/checks/flat_timing]
# The mode and budgets SDCs are read from here as they stand; a copy of older ones serves for a trial.
set constraints [setting FLAT_CONSTRAINTS constraints]
# With FLAT_SIGNOFF set to the --out folders of the partition's and the top's signoff runs, the scan path
# proof is made on those runs' own shift timing instead, and nothing else is run.
set signoff_runs [setting FLAT_SIGNOFF ""]
set table [setting FLAT_TABLE runs/budget_table]
set timeout [setting FLAT_TIMEOUT 3600]
# Before the clock trees are built, the clocks must be ideal.
set clocks [setting FLAT_CLOCKS propagated]

set modes {func shift}
# The partition's per-pin budgets (scripts/derive_budgets.py), read after each mode's constraints
set budget_files [dict create func $constraints/${partition}_budgets.sdc \
                      shift [list $constraints/${partition}_budgets.sdc $constraints/${partition}_shift_budgets.sdc]]
set corners {slow fast}
set vts {L R SL}
set macros {fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64}

proc parasitics {path corner} {
    return [string map [list "{corner}" [dict get {slow SS fast FF} $corner]] $path]
}

# A pin without a timed path has no slack, written as "none".
proc slack_value {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return none
    }
    return [format %.1f $value]
}

proc worst {values} {
    set found none
    foreach value $values {
        if {$value ne "none" && ($found eq "none" || $value < $found)} {
            set found $value
        }
    }
    return $found
}

# ---------------------------------------------------------------------------------------------------
# One session, one corner: FLAT_SESSION is "flat MODE CORNER" or "partition MODE CORNER"
# ---------------------------------------------------------------------------------------------------

if {[info exists ::env(FLAT_SESSION)]} {
    lassign $::env(FLAT_SESSION) role mode corner
    set output $::env(FLAT_RESULT)

    # libraries, with the platform's message suppressions where the tool has the command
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

    # Scan path proof on signoff's own shift timing. The SI pins are those of the netlists that signoff wrote
    # from the layouts it timed, and each is looked up among the endpoints with a setup and a hold slack in
    # its level's sta.tsv, at every corner of the shift mode. The top's run times the partitions by their
    # Liberty, so a pin under a partition instance is looked up, without the instance, in the partition's run.
    if {$role eq "signoff"} {
        lassign $signoff_runs partition_run top_run
        read_verilog $partition_run/layout/final.v
        read_verilog $top_run/layout/final.v
        link_design $top
        set prefixes {}
        foreach inst [get_cells *] {
            if {[get_property $inst ref_name] eq $partition} {
                lappend prefixes [get_full_name $inst]/
            }
        }
        set pins [dict create $partition {} $top {}]
        foreach pin [get_pins -hierarchical -filter "lib_pin_name == SI" *] {
            set name [get_full_name $pin]
            set level $top
            foreach prefix $prefixes {
                if {[string first $prefix $name] == 0} {
                    set level $partition
                    set name [string range $name [string length $prefix] end]
                    break
                }
            }
            dict lappend pins $level [list $name [get_full_name $pin]]
        }
        if {![llength [dict get $pins $partition]] || ![llength [dict get $pins $top]]} {
            error "scan flops: no SI pins found in one of the levels"
        }

        set result [open $output.new w]
        foreach {level run} [list $partition $partition_run $top $top_run] {
            set files [lsort [glob -nocomplain $run/timing/shift/*/sta.tsv]]
            set found [lmap file $files {file tail [file dirname $file]}]
            foreach corner {SS FF} {
                if {$corner ni $found} {
                    error "no shift timing at $corner in $run ($run/timing/shift/$corner/sta.tsv)"
                }
            }
            foreach file $files {
                set corner [file tail [file dirname $file]]
                set timed [dict create max {} min {}]
                set input [open $file]
                while {[gets $input line] >= 0} {
                    set fields [split $line \t]
                    if {[lindex $fields 0] ne "slack"} continue
                    lassign $fields - side - - value endpoint
                    if {$side ni {max min} || ![string is double -strict $value] || $endpoint eq ""} {
                        error "$file: slack line not understood: $line"
                    }
                    if {abs($value) < 1e20} {
                        dict set timed $side $endpoint 1
                    }
                }
                close $input
                set untimed {}
                foreach entry [dict get $pins $level] {
                    lassign $entry name full_name
                    set sides {}
                    foreach side {max min} {
                        if {![dict exists $timed $side $name]} {
                            lappend sides [dict get {max setup min hold} $side]
                        }
                    }
                    if {[llength $sides]} {
                        lappend untimed "$full_name (no [join $sides { or }] slack)"
                    }
                }
                set total [llength [dict get $pins $level]]
                set proof [file join [file dirname $output] signoff_${level}_$corner.scan_paths]
                set handle [open $proof w]
                puts $handle "SI pins of the block timed in $level's run: $total"
                puts $handle "with a setup and a hold slack in $file: [expr {$total - [llength $untimed]}]"
                puts $handle "without: [llength $untimed]"
                puts $handle [join $untimed "\n"]
                close $handle
                puts $result [list signoff $level $corner $total [expr {$total - [llength $untimed]}] $proof]
            }
        }
        close $result
        file rename -force $output.new $output
        exit 0
    }

    # netlists
    read_verilog $partition_netlist
    if {$role eq "flat"} {
        read_verilog $top_netlist
        link_design $top
        set sdc $constraints/${top}_$mode.sdc
        set instances {}
        foreach inst [get_cells *] {
            if {[get_property $inst ref_name] eq $partition} {
                lappend instances [get_full_name $inst]
            }
        }
        set instances [lsort $instances]
    } else {
        link_design $partition
        # The per-pin budgets follow the mode's constraints, as in the partition's sign-off configuration.
        set sdc [list $constraints/${partition}_$mode.sdc {*}[dict get $budget_files $mode]]
    }

    # Parasitics come first, then the SDC, whose port budgets follow the clock arrival at the registers.
    # A load that the SDC sets on a port drops the parasitics of the port's net, so those nets are read
    # again after it. In the flat session that must be the top's own port nets only, from a copy of the
    # top's file that holds just them. Reading the whole file again keeps only the top's share of every
    # net that crosses into a partition, and the row nets and the partitions' clock nets are then timed
    # as ideal wires. read_spef -path adds to what an instance already has, so the partitions' files are
    # read once.
    proc read_parasitics {again} {
        global role mode top_spef partition_spef corner instances work
        if {$role eq "partition"} {
            read_spef [parasitics $partition_spef $corner]
            return
        }
        if {!$again} {
            if {$top_spef ne "none"} {
                read_spef [parasitics $top_spef $corner]
            }
            foreach inst $instances {
                read_spef -path $inst [parasitics $partition_spef $corner]
            }
        } elseif {$top_spef ne "none"} {
            set ports_spef [file join $work ${role}_${mode}_${corner}_ports.spef]
            set count [port_nets_spef [parasitics $top_spef $corner] $ports_spef $instances]
            puts "note: $count port nets of the top read again"
            read_spef $ports_spef
        }
    }

    # Copies the header and name map of a SPEF, and the nets that reach a port of the design but no pin
    # of the named instances.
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

    read_parasitics 0
    set ::clock_tree_built [expr {$clocks eq "propagated"}]
    foreach file $sdc {
        read_sdc $file
    }
    # The top's SDC does not know the partition's memories, which have a typical view only. They get
    # the same doubled derate as in the partition's own SDC.
    if {$role eq "flat"} {
        set memories [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64 */fakeregfile_64x64}]
        set_timing_derate -early -cell_delay 0.90 $memories
        set_timing_derate -late -cell_delay 1.10 $memories
    }

    # For a trial of the proof below, FLAT_UNSET_CASE names ports whose case analysis is dropped after
    # the SDC. Leaving scan_en free must fail every functional session.
    foreach port [setting FLAT_UNSET_CASE ""] {
        unset_case_analysis [get_ports $port]
    }

    # scan flops: every SI pin and the SE pin of its cell
    set scan_inputs [get_pins -hierarchical -filter "lib_pin_name == SI" *]
    set enables {}
    foreach pin [get_pins -hierarchical -filter "lib_pin_name == SE" *] {
        dict set enables [get_full_name [get_cells -of_objects $pin]] $pin
    }
    set scan_enables {}
    set faults {}
    foreach pin $scan_inputs {
        set flop [get_cells -quiet -of_objects $pin]
        if {![llength $flop] || ![dict exists $enables [get_full_name $flop]]} {
            lappend faults "[get_full_name $pin] (no SE pin on its cell)"
            continue
        }
        lappend scan_enables [dict get $enables [get_full_name $flop]]
    }
    if {![llength $scan_inputs]} {
        error "scan flops: no SI pins found"
    }

    # scan enable proof: the mode's constraints put SE at 0 (func) or 1 (shift) on every scan flop
    set held [dict get {func 0 shift 1} $mode]
    set values {}
    foreach pin $scan_enables {
        set value [sta::pin_sim_logic_value $pin]
        dict incr values $value
        if {$value ne $held} {
            lappend faults "[get_full_name $pin] ($value)"
        }
    }
    set proof [file rootname $output].scan_enable
    set handle [open $proof w]
    puts $handle "SI pins: [llength $scan_inputs]"
    puts $handle "SE values: $values"
    puts $handle "SE pins not at $held: [llength $faults]"
    puts $handle [join $faults "\n"]
    close $handle
    if {[llength $faults]} {
        error "scan enable proof: [llength $faults] of [llength $scan_inputs] scan flops have SE not at $held\
               ([join [lrange $faults 0 4] {, }][expr {[llength $faults] > 5 ? ", ..." : ""}]), all in $proof"
    }

    if {$mode eq "func"} {
        # SI is not timed in the functional mode. scan_en is held at 0 there, so every scan flop takes D and
        # SI changes no register, but the Liberty's unconditional SI checks would still time the scan links
        # as functional paths. The proof above shows SE at 0 on every scan flop in this session.
        set_false_path -to $scan_inputs
    }

    if {$clocks eq "propagated"} {
        set_propagated_clock [all_clocks]
    }
    read_parasitics 1

    # Every driver with a load must be annotated in full, since a net that is left out, wholly or in
    # part, is timed as an ideal wire. Drivers without a load (clock tree dummies, ties, unread memory
    # outputs) are listed too and pass.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set unannotated {}
    set partial {}
    set section ""
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found \d+ unannotated} $line]} {
            set section unannotated
        } elseif {[regexp {^Found \d+ partially} $line]} {
            set section partial
        } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> driver]} {
            lappend $section $driver
        }
    }
    set bare {}
    foreach driver $unannotated {
        set pin [get_pins -quiet $driver]
        if {[llength $pin]} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[llength [get_ports -quiet $driver]]} {
            set net [get_nets -quiet $driver]
        } else {
            error "unannotated driver $driver not found"
        }
        # A pin without a net drives nothing.
        if {![llength $net] || $net eq "NULL"} {
            continue
        }
        sta::redirect_string_begin
        report_net [get_full_name $net]
        if {![regexp {Number of loads: (\d+)} [sta::redirect_string_end] -> loads]} {
            error "no load count for the net of $driver"
        }
        if {$loads > 0} {
            lappend bare $driver
        }
    }
    set annotation_file [file rootname $output].annotation
    set handle [open $annotation_file w]
    puts $handle "loaded drivers without parasitics: [llength $bare]"
    puts $handle [join $bare "\n"]
    puts $handle "partially annotated drivers: [llength $partial]"
    puts $handle [join $partial "\n"]
    close $handle

    # worst paths, for the record
    set paths [file rootname $output].paths
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $paths
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $paths
    report_parasitic_annotation >> $paths

    # scan path proof: in the shift mode every SI pin has a timed setup and hold path
    if {$mode eq "shift"} {
        set untimed {}
        foreach pin $scan_inputs {
            set sides {}
            foreach side {max min} {
                if {[slack_value [get_property $pin slack_$side]] eq "none"} {
                    lappend sides [dict get {max setup min hold} $side]
                }
            }
            if {[llength $sides]} {
                lappend untimed "[get_full_name $pin] (no [join $sides { or }] path)"
            }
        }
        set timed [expr {[llength $scan_inputs] - [llength $untimed]}]
        set proof [file rootname $output].scan_paths
        set handle [open $proof w]
        puts $handle "SI pins: [llength $scan_inputs]"
        puts $handle "SI pins with a timed setup and hold path: $timed"
        puts $handle "SI pins without: [llength $untimed]"
        puts $handle [join $untimed "\n"]
        close $handle
        if {[llength $untimed]} {
            error "scan path proof: [llength $untimed] of [llength $scan_inputs] SI pins have no timed path\
                   ([join [lrange $untimed 0 4] {, }][expr {[llength $untimed] > 5 ? ", ..." : ""}]), all in $proof"
        }
    }

    set result [open $output.new w]
    puts $result [list summary unannotated [llength $bare]]
    puts $result [list summary partial [llength $partial]]
    puts $result [list summary scan_flops [llength $scan_inputs]]
    foreach {kind side} {setup max hold min} {
        puts $result [list summary ${kind}_wns [slack_value [sta::time_sta_ui [sta::worst_slack_cmd $side]]]]
        puts $result [list summary ${kind}_tns [slack_value [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]]
    }

    # The slack at a partition port is taken at the cells that its net reaches inside the partition: the
    # loads of an input, the driver of an output. Both sessions read the same partition netlist, so a
    # flat session finds the partition session's pins under each instance. Setup is judged at the slow
    # corner and hold at the fast one.
    set property [expr {$corner eq "slow" ? "slack_max" : "slack_min"}]
    if {$role eq "partition"} {
        foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
            if {[llength [get_clocks -quiet $port]]} continue
            set direction [get_property [get_ports $port] direction]
            set leaves {}
            set slacks {}
            # The flow names each port's net after the port.
            set net [get_nets -quiet $port]
            if {![llength $net]} {
                error "no net named after port $port"
            }
            foreach pin [get_pins -quiet -of_objects $net] {
                if {[get_property $pin direction] eq $direction} {
                    lappend leaves [get_full_name $pin]
                    lappend slacks [slack_value [get_property $pin $property]]
                }
            }
            puts $result [list port - $port $direction [worst $slacks] $leaves]
        }
    } else {
        set budget [open [file join [file dirname $output] partition_${mode}_$corner.txt]]
        set lines [split [read $budget] "\n"]
        close $budget
        foreach line $lines {
            if {[lindex $line 0] ne "port"} continue
            lassign $line - - port direction - leaves
            foreach inst $instances {
                set slacks {}
                foreach leaf $leaves {
                    set pin [get_pins -quiet $inst/$leaf]
                    if {![llength $pin]} {
                        error "$inst/$leaf is missing from the flat netlist"
                    }
                    lappend slacks [slack_value [get_property $pin $property]]
                }
                puts $result [list port $inst $port $direction [worst $slacks]]
            }
        }
    }
    close $result
    file rename -force $output.new $output
    exit 0
}

# ---------------------------------------------------------------------------------------------------
# Driver: the partition alone, then the flat block, one session per mode and corner
# ---------------------------------------------------------------------------------------------------

set failures 0
proc verdict {name passed detail} {
    global failures
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
    if {!$passed} {
        incr failures
    }
}

# scan path proof on two signoff runs, alone
if {$signoff_runs ne ""} {
    if {[llength $signoff_runs] != 2} {
        verdict inputs 0 "FLAT_SIGNOFF is \"$signoff_runs\", not the partition's and the top's run folders"
        exit 1
    }
    set missing {}
    foreach run $signoff_runs {
        if {![file exists $run/layout/final.v]} {
            lappend missing $run/layout/final.v
        }
    }
    if {[llength $missing]} {
        verdict inputs 0 "missing [join $missing {, }]"
        exit 1
    }
    file mkdir $work
    set output [file join $work signoff_shift.txt]
    set log [file join $work signoff_shift.log]
    file delete -force $output
    set ::env(FLAT_SESSION) {signoff shift slow}
    set ::env(FLAT_RESULT) $output
    if {[catch {exec timeout $timeout sta -no_init -no_splash -exit $script > $log 2>@1}] || ![file exists $output]} {
        set reason ""
        foreach line [split [exec cat $log] "\n"] {
            if {[string match Error* $line]} {
                set reason "$line; "
            }
        }
        verdict "signoff scan paths" 0 "no result, ${reason}see $log"
        exit 1
    }
    foreach line [split [exec cat $output] "\n"] {
        if {![llength $line]} continue
        lassign $line - level corner total timed proof
        verdict "signoff $level shift $corner scan paths" [expr {$total > 0 && $timed == $total}] \
            "$timed of $total SI pins with a setup and a hold slack, see $proof"
    }
    puts "scan paths in signoff's shift timing: [expr {$failures ? "FAIL" : "PASS"}]"
    exit [expr {$failures > 0}]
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
if {$top_spef eq "none"} {
    puts "note: no parasitics for the top's own nets, which are timed as ideal wires"
}
if {$clocks ne "propagated"} {
    puts "note: ideal clocks"
}

file mkdir $work
set sessions {}
foreach role {partition flat} {
    foreach mode $modes {
        foreach corner $corners {
            lappend sessions [list $role $mode $corner]
        }
    }
}

# The partition's sessions run first, since each flat session reads the ports of its mode and corner from
# them. Sessions of one role run side by side, FLAT_JOBS at a time, each in a process of its own.
set jobs [setting FLAT_JOBS 4]
set results {}
foreach role {partition flat} {
    set pending [lmap session $sessions {expr {[lindex $session 0] eq $role ? $session : [continue]}}]
    while {[llength $pending]} {
        set running {}
        foreach session [lrange $pending 0 [expr {$jobs - 1}]] {
            set name [join $session _]
            set output [file join $work $name.txt]
            file delete -force $output
            set ::env(FLAT_SESSION) $session
            set ::env(FLAT_RESULT) $output
            lappend running $session [open "|timeout $timeout sta -no_init -no_splash -exit $script > [file join $work $name.log] 2>@1" w]
            unset ::env(FLAT_SESSION)
        }
        set pending [lrange $pending $jobs end]
        foreach {session pipe} $running {
            set name [join $session _]
            set output [file join $work $name.txt]
            set status [catch {close $pipe}]
            if {$status || ![file exists $output]} {
                set reason ""
                if {![catch {open [file join $work $name.log]} handle]} {
                    foreach line [split [read $handle] "\n"] {
                        if {[string match Error* $line]} {
                            set reason "$line; "
                        }
                    }
                    close $handle
                }
                verdict "session $name" 0 "no result, ${reason}see [file join $work $name.log]"
                continue
            }
            set handle [open $output]
            foreach line [split [read $handle] "\n"] {
                if {[llength $line]} {
                    dict lappend results $name $line
                }
            }
            close $handle
        }
    }
}

# worst slack per mode and corner
foreach session $sessions {
    lassign $session role mode corner
    set name [join $session _]
    if {![dict exists $results $name]} continue
    set summary {}
    foreach line [dict get $results $name] {
        if {[lindex $line 0] eq "summary"} {
            dict set summary [lindex $line 1] [lindex $line 2]
        }
    }
    set label [expr {$role eq "flat" ? "flat $mode $corner" : "$partition alone $mode $corner"}]
    set unannotated [dict get $summary unannotated]
    set partial [dict get $summary partial]
    verdict "$label parasitics" [expr {$unannotated == 0 && $partial == 0}] \
        "$unannotated loaded drivers without parasitics, $partial partially annotated, see [file join $work $name.annotation]"
    if {$mode eq "func"} {
        verdict "$label scan enable" [expr {[dict get $summary scan_flops] > 0}] \
            "SE at 0 on all [dict get $summary scan_flops] scan flops, their SI pins not timed, see [file join $work $name.scan_enable]"
    } else {
        verdict "$label scan enable" [expr {[dict get $summary scan_flops] > 0}] \
            "SE at 1 on all [dict get $summary scan_flops] scan flops, see [file join $work $name.scan_enable]"
        verdict "$label scan paths" [expr {[dict get $summary scan_flops] > 0}] \
            "all [dict get $summary scan_flops] SI pins have a timed setup and hold path, see [file join $work $name.scan_paths]"
    }
    foreach kind {setup hold} {
        set wns [dict get $summary ${kind}_wns]
        set tns [dict get $summary ${kind}_tns]
        set detail "WNS $wns ps, TNS $tns ps"
        if {$role eq "flat"} {
            verdict "$label $kind" [expr {$wns eq "none" || $wns >= 0}] $detail
        } else {
            puts "note: $label $kind $detail"
        }
    }
}

# Budget table: flat slack at every partition port of every instance beside the partition's own. The
# functional mode does not time SI, so the scan ports' rows come from the shift mode.
set scan_ports {scan_in scan_out}
set budget {}
set flat {}
foreach mode $modes {
    foreach corner $corners {
        set kind [expr {$corner eq "slow" ? "setup" : "hold"}]
        if {[dict exists $results partition_${mode}_$corner]} {
            foreach line [dict get $results partition_${mode}_$corner] {
                if {[lindex $line 0] eq "port"} {
                    lassign $line - - port direction slack
                    dict set budget $mode $port direction $direction
                    dict set budget $mode $port $kind $slack
                }
            }
        }
        if {[dict exists $results flat_${mode}_$corner]} {
            foreach line [dict get $results flat_${mode}_$corner] {
                if {[lindex $line 0] eq "port"} {
                    lassign $line - inst port direction slack
                    dict set flat $mode $inst $port $kind $slack
                }
            }
        }
    }
    if {![dict exists $budget $mode] || ![dict exists $flat $mode]} {
        verdict "budget table" 0 "no port slacks from the $mode sessions"
        exit 1
    }
}

# Each bit is judged on its own, and the .rst table gives each port's bit with the least margin. A port
# without a budgeted path has nothing to meet, and one that is timed alone but not flat fails.
proc margin {flat_slack budget_slack} {
    if {$budget_slack eq "none"} {
        return 1e9
    }
    if {$flat_slack eq "none"} {
        return -1e9
    }
    return [expr {$flat_slack - $budget_slack}]
}

file mkdir [file dirname $table]
set csv [open $table.csv w]
puts $csv "instance,port,direction,mode,flat_setup_ps,budget_setup_ps,flat_hold_ps,budget_hold_ps"
set rows {}
foreach inst [lsort [dict keys [dict get $flat func]]] {
    set groups {}
    foreach port [lsort -dictionary [dict keys [dict get $budget func]]] {
        set direction [dict get $budget func $port direction]
        set group [regsub {\[\d+\]$} $port ""]
        set mode [expr {$group in $scan_ports ? "shift" : "func"}]
        set values {}
        set bit_margin 1e9
        foreach kind {setup hold} {
            set budget_slack none
            if {[dict exists $budget $mode $port $kind]} {
                set budget_slack [dict get $budget $mode $port $kind]
            }
            set flat_slack none
            if {[dict exists $flat $mode $inst $port $kind]} {
                set flat_slack [dict get $flat $mode $inst $port $kind]
            }
            lappend values $flat_slack $budget_slack
            set bit_margin [expr {min($bit_margin, [margin $flat_slack $budget_slack])}]
        }
        puts $csv [join [list $inst $port $direction $mode {*}$values] ,]
        if {![dict exists $groups $group] || $bit_margin < [lindex [dict get $groups $group] 0]} {
            dict set groups $group [list $bit_margin $port $direction $mode {*}$values]
        }
    }
    dict for {group entry} $groups {
        lassign $entry bit_margin port direction mode flat_setup budget_setup flat_hold budget_hold
        set passed [expr {$bit_margin >= 0}]
        verdict "budget $inst/$group" $passed \
            "worst bit $port ($mode): setup $flat_setup flat, $budget_setup budget; hold $flat_hold flat, $budget_hold budget (ps)"
        lappend rows [list $inst $group $direction $mode $port $flat_setup $budget_setup $flat_hold $budget_hold \
                          [expr {$passed ? "met" : "missed"}]]
    }
}
close $csv

set rst [open $table.rst w]
puts $rst "Partition port budgets"
puts $rst "======================"
puts $rst ""
puts $rst "For every port of each ``$partition`` instance, the table gives the slack in the flat block next to the slack"
puts $rst "of the partition timed alone against its own constraints of the same mode, which is the budgeted slack."
puts $rst "Setup is taken at the slow corner and hold at the fast one, in ps. Each row gives the bit of the port with"
puts $rst "the least margin, and [file tail $table].csv lists every bit. A port meets its budget when the flat slack is"
puts $rst "at least the budgeted slack. \"none\" marks a port without a timed path."
puts $rst ""
puts $rst "The mode column gives the mode that each row comes from. The [join [lmap port $scan_ports {string cat ``$port``}] { and }] rows"
puts $rst "come from the shift mode, the flat block with the top's shift constraints against the partition alone with"
puts $rst "its own. Every other row comes from the functional mode, which does not time the scan flops' SI pins:"
puts $rst "``scan_en`` is held at 0 there, and each functional session checks that every scan flop's SE pin is at 0"
puts $rst "before it leaves SI out. The shift constraints hold the scan flops' SE pins at 1 and leave ``scan_en`` free,"
puts $rst "so that the clock gates pass the clock, and each shift session checks that every SI pin has a timed setup"
puts $rst "and hold path."
puts $rst ""
puts $rst "The partition alone reads its per-pin budgets after each mode's constraints: [join [dict get $budget_files shift] { and }]"
puts $rst "in the shift mode, the first of them in the functional one (scripts/derive_budgets.py; their hashes are in"
puts $rst "[file tail $table].inputs)."
puts $rst ""
puts $rst "This page, [file tail $table].csv and [file tail $table].inputs are written by scripts/flat_timing.tcl (make flat-timing)."
puts $rst ""
puts $rst "The flat block was read from $top_netlist and $partition_netlist, with the parasitics"
puts $rst "$top_spef and $partition_spef ({corner} is SS or FF)."
if {$top_spef eq "none" || $clocks ne "propagated"} {
    puts $rst "[expr {$top_spef eq "none" ? "The top's own nets had no parasitics. " : ""}][expr {$clocks ne "propagated" ? "The clocks were ideal." : ""}]"
}
puts $rst ""
set header {instance port dir mode bit {setup flat} {setup budget} {hold flat} {hold budget} result}
set widths {}
foreach column $header {
    lappend widths [string length $column]
}
foreach row $rows {
    set index 0
    foreach value $row {
        lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
        incr index
    }
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc table_line {values widths} {
    set cells {}
    foreach value $values width $widths {
        lappend cells [format "%-${width}s" $value]
    }
    return [string trimright [join $cells "  "]]
}
puts $rst $rule
puts $rst [table_line $header $widths]
puts $rst $rule
foreach row $rows {
    puts $rst [table_line $row $widths]
}
puts $rst $rule
close $rst
# The budgets that the partition was timed against, so that scripts/derive_budgets.py can tell that the
# table was measured with the budgets files as they stand.
set inputs [open $table.inputs w]
puts $inputs "# The partition's budgets files that $table.csv was measured with (sha256), from scripts/flat_timing.tcl"
foreach file [lsort -unique [concat {*}[dict values $budget_files]]] {
    puts $inputs [exec sha256sum $file]
}
close $inputs
puts "note: budget table in $table.csv and $table.rst"

puts "flat timing $top: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures > 0}]
