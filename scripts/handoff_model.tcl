# desna_ce timing model from the flat block, one corner a session
# From the project root: MODEL_CORNER=slow sta -no_init -no_splash -exit scripts/handoff_model.tcl

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
cd $project_dir

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set top desna_ce
set partition ce_chain
set corner [setting MODEL_CORNER slow]
set top_dir [setting MODEL_TOP_DIR build/desna_ce]
set partition_dir [setting MODEL_PARTITION_DIR build/ce_chain]
set output [setting MODEL_OUTPUT build/handoff/desna_ce/${top}_$corner.lib]
set early_output [file rootname $output]_early.lib
set sdc [setting MODEL_SDC constraints/desna_ce_views.sdc]
# MODEL_STEP=slews measures the driver's slew at every input and writes it to MODEL_SLEWS, which the
# model step then reads.
set step [setting MODEL_STEP model]
set slews [setting MODEL_SLEWS build/handoff/work/${top}_${corner}_slews.tcl]
set driver BUFx4_ASAP7_75t_L

set tag [dict get {slow SS fast FF} $corner]
set inputs [list $top_dir/final.v $top_dir/final.spef $partition_dir/final.v $partition_dir/final.spef $sdc]
if {$step eq "model"} {
    lappend inputs $slews
} elseif {$step ne "slews"} {
    error "MODEL_STEP is $step, not slews or model"
}
foreach path $inputs {
    if {![file exists $path]} {
        error "$path does not exist"
    }
}

# libraries of one corner, with the platform's message suppressions where the tool has the command
if {[llength [info commands suppress_message]]} {
    source $platform_dir/liberty_suppressions.tcl
}
foreach vt {L R SL} {
    foreach name [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                      OA_${vt}VT_${tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
                      SEQ_${vt}VT_${tag}_nldm_220123.lib] {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$name
    }
}
foreach macro {fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# both levels' netlists and parasitics
read_verilog $partition_dir/final.v
read_verilog $top_dir/final.v
link_design $top
read_spef $top_dir/final.spef
set instances [lsort [lmap inst [get_cells *] {
    if {[get_property $inst ref_name] ne $partition} continue
    get_full_name $inst
}]]
if {[llength $instances] != 4} {
    error "expected four $partition instances, found [llength $instances]"
}
foreach inst $instances {
    read_spef -path $inst $partition_dir/final.spef
}

# The clock trees inside the block go into every arc, and nothing from outside it.
read_sdc $sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_parasitic_annotation

# input slews
# Sign-off drives every input, clocks included, from a BUFx4. write_timing_model would count that
# cell's delay into every arc, so its slew at each pin is measured here, rounded up to 1 ps, and
# set as a transition in the model step.
if {$step eq "slews"} {
    # A port's drive or load set after read_spef is timed wrongly until the SPEF is read again.
    set_driving_cell -lib_cell $driver -pin Y [all_inputs]
    read_spef $top_dir/final.spef
    file mkdir [file dirname $slews]
    set handle [open $slews.new w]
    puts $handle "# $driver at every input of $top, $corner corner, from scripts/handoff_model.tcl"
    foreach port [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]] {
        set slew [expr {int(ceil([get_property [get_ports $port] slew_max]))}]
        puts $handle [list set_input_transition -max $slew $port]
    }
    close $handle
    file rename -force $slews.new $slews
    puts "wrote $slews"
    exit 0
}

# The arcs do not follow the slew at a pin. Latest arcs are taken at the driver's slew and earliest
# ones at 0 ps, so the model bounds the block for any slew up to the pin's max_transition.
set limits {}
set handle [open $slews]
foreach line [split [read $handle] "\n"] {
    if {[lindex $line 0] ne "set_input_transition"} continue
    lassign $line - - slew port
    set_input_transition -max $slew [get_ports $port]
    set_input_transition -min 0 [get_ports $port]
    dict set limits $port $slew
}
close $handle
foreach port [all_inputs] {
    if {![dict exists $limits [get_full_name $port]]} {
        error "$slews gives no slew for [get_full_name $port]"
    }
}

file mkdir [file dirname $output]
write_timing_model -library_name ${top}_$corner $output.new
set handle [open $output.new]
set text [read $handle]
close $handle
set lines [split $text "\n"]

# arcs of the written model
# Each arc is one timing group into an output: its pin, the related pin and the timing type.
set arcs {}
set pin ""
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set related ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type] && $type in {rising_edge falling_edge combinational}} {
        lappend arcs [list $pin $related $type]
    }
}

# earliest and latest delay of every arc, at every load of the tables
# write_timing_model takes each arc from the latest path only, and moves it with load by the output
# driver's own table. Both libraries' clock-to-output and input-to-output tables are therefore timed
# on the flat block at each load of the tables' index, with the SPEF read again after each set_load.
# A 0 ps output delay against clk makes every output an endpoint. The inputs launch from a virtual
# clock of their own, so that a path from an input never counts as one from clk or aclk.
if {![regexp {lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\);} \
          $text -> index]} {
    error "$output.new has no load template"
}
set loads [lmap load [split $index ","] {string trim $load}]
set_output_delay 0 -clock clk [all_outputs]
create_clock -name inputs -period [get_property [get_clocks clk] period]
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk aclk}} {
        set_input_delay 0 -clock inputs $port
    }
}
proc arrival {side from port rf} {
    set ends [find_timing_paths -path_delay $side {*}$from -${rf}_to [get_ports $port] -group_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    return [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
}
set tables {}
foreach load $loads {
    set_load $load [all_outputs]
    read_spef $top_dir/final.spef
    foreach arc $arcs {
        lassign $arc port related type
        if {$type eq "combinational"} {
            set from [list -from [get_ports $related]]
            set edge 0
        } else {
            set clock [get_clocks $related]
            set from [list -[expr {$type eq "rising_edge" ? "rise" : "fall"}]_from $clock]
            set edge [sta::time_sta_ui [lindex [$clock waveform] [expr {$type eq "rising_edge" ? 0 : 1}]]]
        }
        foreach rf {rise fall} {
            foreach side {max min} {
                set time [arrival $side $from $port $rf]
                if {$time eq ""} {
                    error "no $side $rf path from $related ($type) to $port"
                }
                dict lappend tables [list $side {*}$arc cell_$rf] [expr {$time - $edge}]
                dict lappend tables [list $side {*}$arc ${rf}_transition] \
                    [get_property [get_ports $port] slew_${side}_$rf]
            }
        }
    }
}

# input capacitance
# The kit gives every cell input a smaller capacitance on the earliest paths, and the model's pins
# carry the latest one. The early model takes the earliest, so that a driver at the level above is
# not slowed in hold analysis by load that the flat block does not have.
set scene [sta::cmd_scene]
set capacitances {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
        error "no net $name at the input $name"
    }
    dict set capacitances $name [list [sta::capacitance_sta_ui [$net capacitance $scene min]] \
                                     [sta::capacitance_sta_ui [$net capacitance $scene max]]]
}

# late and early models
# Both keep every arc of the written model. The late one takes the latest tables, and the early one
# the earliest tables and input capacitances. The largest change to a written latest delay is
# logged, as a check on the tables' reading. The tables count from the load outside the block and
# already hold the output nets inside it, while the timer adds an output pin's own capacitance to
# the load it looks up (2.1 fF at mat_data[252], 5.8 ps later at SS), so output pins get none.
proc model_lines {lines side} {
    global tables capacitances loads top corner
    set result {}
    set pin ""
    set direction ""
    set group ""
    set change 0
    foreach line $lines {
        if {[regexp {^library \(} $line] && $side eq "min"} {
            set line "library (${top}_${corner}_early) \{"
        } elseif {[regexp {^\s*bus\(} $line]} {
            set pin ""
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set related ""
            set direction ""
        } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
        } elseif {[regexp {^(\s*)capacitance : ([0-9.]+);} $line -> indent written] \
                      && $pin ne "" && $direction eq "output"} {
            set line "${indent}capacitance : 0.0000;"
        } elseif {[regexp {^(\s*)capacitance : ([0-9.]+);} $line -> indent written] \
                      && [dict exists $capacitances $pin] && $side eq "min"} {
            lassign [dict get $capacitances $pin] earliest latest
            if {abs($written - $latest) > 0.01} {
                error "$pin has $written fF in the model and $latest fF on its net"
            }
            set line [format "%scapacitance : %.4f;" $indent $earliest]
        } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> related]} {
        } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> group]} {
        } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> index] && $group ne ""} {
            if {[lmap load [split $index ","] {expr {[string trim $load]}}] != [lmap load $loads {expr {$load}}]} {
                error "$pin has a table over $index, not the template's loads"
            }
        } elseif {[regexp {^(\s*values\(")(.*)("\);)$} $line -> head numbers tail] && $group ne ""} {
            set key [list $side $pin $related $type $group]
            if {[dict exists $tables $key]} {
                set values [dict get $tables $key]
                if {$side eq "max" && [string match cell_* $group]} {
                    foreach written [split $numbers ","] value $values {
                        set change [expr {max($change, abs($value - $written))}]
                    }
                }
                set line "$head[join [lmap value $values {format %.5f $value}] ,]$tail"
            }
            set group ""
        }
        lappend result $line
    }
    if {$side eq "max"} {
        puts [format "latest tables moved by up to %.2f ps from the written ones" $change]
    }
    return $result
}
set late_lines [model_lines $lines max]
set early_lines [model_lines $lines min]

# slew limits
# Every input pin gets the slew that its latest arcs were written at, so a worse slew at the level
# above is reported and not timed on arcs that no longer bound it.
source [file join [file dirname [info script]] .. flow scripts liberty_limits.tcl]
foreach {name model_lines} [list $output $late_lines $early_output $early_lines] {
    set limited {}
    set pin ""
    foreach line $model_lines {
        lappend limited $line
        if {[regexp {^\s*bus\(} $line]} {
            set pin ""
        }
        regexp {^\s*pin\("([^"]+)"\)} $line -> pin
        if {[regexp {^(\s*)direction : input;} $line -> indent] && [dict exists $limits $pin]} {
            lappend limited "${indent}max_transition : [dict get $limits $pin];"
        }
    }
    set handle [open $name.new w]
    puts -nonewline $handle [join $limited "\n"]
    close $handle
    add_default_slew_limit $name.new 320
}
file rename -force $output.new $output
file rename -force $early_output.new $early_output
puts "wrote $output, $early_output ([llength $arcs] output arcs)"
