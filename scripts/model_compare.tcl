# desna_ce timing model against the flat block it was written from, port by port
# From the project root: sta -no_init -no_splash -exit scripts/model_compare.tcl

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

set top desna_ce
set partition ce_chain
set top_dir [setting COMPARE_TOP_DIR build/desna_ce]
set partition_dir [setting COMPARE_PARTITION_DIR build/ce_chain]
set model_dir [setting COMPARE_MODEL_DIR build/handoff/desna_ce]
set work [setting COMPARE_WORK build/handoff/compare]
set timeout [setting COMPARE_TIMEOUT 3600]
# With COMPARE_REUSE=1 the sessions' results in the work folder are kept and only the tables are written.
set reuse [setting COMPARE_REUSE 0]
# Slew at every input: "limit" for the max_transition that the model gives each pin, or a number in ps
# for all of them, which must lie within every pin's limit.
set slew [setting COMPARE_SLEW limit]
# A figure on which the model is more than this optimistic fails the comparison.
set tolerance [setting COMPARE_TOLERANCE 1.0]
set sdc constraints/desna_ce_views.sdc
set periods {clk 852.27 aclk 1704.54}
set macros {fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64}

# interfaces, by port name
set groups {
    {chain samples}   {chain*_data chain*_valid}
    {symbol bus in}   {sym_in_data sym_in_valid}
    {symbol bus out}  {sym_out_data sym_out_valid}
    {matrix out}      {mat_data mat_bin mat_valid}
    {mat_ready}       {mat_ready}
    {AXI requests}    {s_axi_awaddr s_axi_awvalid s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_bready
                       s_axi_araddr s_axi_arvalid s_axi_rready}
    {AXI responses}   {s_axi_awready s_axi_wready s_axi_bresp s_axi_bvalid s_axi_arready s_axi_rdata
                       s_axi_rresp s_axi_rvalid}
    {resets and test} {rst_n aresetn scan_en test_mode scan_in}
    {scan out}        {scan_out}
}

proc group_of {port} {
    global groups
    set name [regsub {\[\d+\]$} $port ""]
    foreach {group patterns} $groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $group
            }
        }
    }
    return other
}

# max_transition of each input pin in a model, and the library's default
proc pin_limits {lib_file} {
    set handle [open $lib_file]
    set text [read $handle]
    close $handle
    if {![regexp {default_max_transition : ([0-9.]+);} $text -> default]} {
        error "$lib_file has no default_max_transition"
    }
    set limits [dict create * $default]
    set pin ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*bus\(} $line]} {
            set pin ""
        }
        regexp {^\s*pin\("([^"]+)"\)} $line -> pin
        if {[regexp {^\s*max_transition : ([0-9.]+);} $line -> limit] && $pin ne ""} {
            dict set limits $pin $limit
        }
    }
    return $limits
}

proc value {number} {
    if {![string is double -strict $number] || abs($number) > 1e20} {
        return none
    }
    return [format %.1f $number]
}

# ---------------------------------------------------------------------------------------------------
# One session: COMPARE_SESSION is "flat CORNER" or "model CORNER"
# ---------------------------------------------------------------------------------------------------

if {[info exists ::env(COMPARE_SESSION)]} {
    lassign $::env(COMPARE_SESSION) role corner
    set output $::env(COMPARE_RESULT)
    set tag [dict get {slow SS fast FF} $corner]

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

    if {$role eq "flat"} {
        foreach macro $macros {
            read_liberty $platform_dir/lib/NLDM/$macro.lib
        }
        read_verilog $partition_dir/final.v
        read_verilog $top_dir/final.v
        link_design $top
        # The load goes ahead of the parasitics. Once the block has been timed, a later set_load is
        # timed wrongly until the SPEF is read again (6.5 ps early at mat_data[254], SS).
        set_load 4 [all_outputs]
        read_spef $top_dir/final.spef
        foreach inst [get_cells *] {
            if {[get_property $inst ref_name] eq $partition} {
                read_spef -path [get_full_name $inst] $partition_dir/final.spef
            }
        }
    } else {
        # The model stands in a harness with the top's own ports, taken from the top's netlist. The
        # early library serves the earliest paths and the hold checks.
        read_liberty -max $model_dir/${top}_$corner.lib
        read_liberty -min $model_dir/${top}_${corner}_early.lib
        set handle [open $top_dir/final.v]
        set ports {}
        set declarations {}
        while {[gets $handle line] >= 0} {
            if {[regexp {^\s*wire\s} $line]} break
            if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);} $line -> direction range name]} {
                lappend ports $name
                lappend declarations "$direction $range $name;"
            }
        }
        close $handle
        set harness [file join [file dirname $output] harness_$corner.v]
        set file [open $harness w]
        puts $file "module harness ([join $ports {, }]);"
        puts $file [join $declarations "\n"]
        puts $file "$top u_block ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
        puts $file "endmodule"
        close $file
        read_verilog $harness
        link_design harness
        set_load 4 [all_outputs]
    }

    # Both sessions are timed alike: clocks propagated from their ports, every input delay 0 against
    # the clock of its interface, outputs at 0 and 4 fF, and the same slew at every input.
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
    set limits [pin_limits $model_dir/${top}_$corner.lib]
    foreach port [all_inputs] {
        set name [get_full_name $port]
        set limit [expr {[dict exists $limits $name] ? [dict get $limits $name] : [dict get $limits *]}]
        if {$slew eq "limit"} {
            if {![dict exists $limits $name]} {
                error "the model gives $name no max_transition of its own, so COMPARE_SLEW must be a number"
            }
            set_input_transition $limit $port
        } elseif {$slew > $limit} {
            error "COMPARE_SLEW $slew ps is over the model's limit of $limit ps at $name"
        } else {
            set_input_transition $slew $port
        }
    }
    set clock_ports [get_ports {clk aclk}]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in {clk aclk}} continue
        set clock [expr {[string match s_axi_* $name] || $name eq "aresetn" ? "aclk" : "clk"}]
        if {[get_property $port direction] eq "input"} {
            set_input_delay 0 -clock $clock $port
        } else {
            set_output_delay 0 -clock $clock $port
        }
    }
    if {$role eq "flat"} {
        report_parasitic_annotation
        report_power > [file rootname $output].power
    }

    # A setup figure is the launch-to-capture distance less the slack: the input's setup requirement,
    # or the output's latest clock-to-output. Rising edges are aligned, so every pair of clocks other
    # than aclk with itself is one clk cycle apart. A hold figure is the hold requirement of an input
    # (less the slack, against the same edge) or the earliest clock-to-output.
    proc measure {port side} {
        global periods
        set from [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        set ends [find_timing_paths $from $port -path_delay $side -group_path_count 1]
        if {![llength $ends]} {
            return [list none {}]
        }
        set end [lindex $ends 0]
        set slack [get_property $end slack]
        set launch [get_full_name [get_property $end startpoint_clock]]
        set capture [get_full_name [get_property $end endpoint_clock]]
        set period [expr {$launch eq "aclk" && $capture eq "aclk" ? [dict get $periods aclk] : [dict get $periods clk]}]
        if {$side eq "max"} {
            set figure [expr {$period - $slack}]
        } elseif {[get_property $port direction] eq "input"} {
            set figure [expr {-$slack}]
        } else {
            set figure $slack
        }
        set cells {}
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            set inst [get_cells -quiet -of_objects $pin]
            if {[llength $inst]} {
                lappend cells [get_property $inst ref_name]
            }
        }
        return [list [value $figure] [lsort -unique $cells]]
    }

    set result [open $output.new w]
    foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
        if {$port in {clk aclk}} continue
        set object [get_ports $port]
        set direction [get_property $object direction]
        set figures {}
        set memory no
        foreach side {max min} {
            lassign [measure $object $side] figure cells
            lappend figures $figure
            foreach cell $cells {
                if {$cell in $macros} {
                    set memory yes
                }
            }
        }
        puts $result [list port $port $direction {*}$figures $memory]
    }
    close $result
    file rename -force $output.new $output
    exit 0
}

# ---------------------------------------------------------------------------------------------------
# Driver: two flat and two model sessions, then the table
# ---------------------------------------------------------------------------------------------------

set missing {}
foreach path [list $top_dir/final.v $top_dir/final.spef $partition_dir/final.v $partition_dir/final.spef \
                  $model_dir/${top}_slow.lib $model_dir/${top}_fast.lib \
                  $model_dir/${top}_slow_early.lib $model_dir/${top}_fast_early.lib $sdc] {
    if {![file exists $path]} {
        lappend missing $path
    }
}
if {[llength $missing]} {
    puts "FAIL inputs: missing [join $missing {, }]"
    exit 1
}

file mkdir $work
set results {}
set failures 0
foreach session {{flat slow} {model slow} {flat fast} {model fast}} {
    set name [join $session _]
    set output [file join $work $name.txt]
    set status 0
    if {!$reuse} {
        file delete -force $output
        set ::env(COMPARE_SESSION) $session
        set ::env(COMPARE_RESULT) $output
        set status [catch {exec timeout $timeout sta -no_init -no_splash -threads 1 -exit $script > [file join $work $name.log] 2>@1}]
        unset ::env(COMPARE_SESSION)
    }
    if {$status || ![file exists $output]} {
        puts "FAIL session $name: no result, see [file join $work $name.log]"
        incr failures
        continue
    }
    set handle [open $output]
    foreach line [split [read $handle] "\n"] {
        if {[lindex $line 0] eq "port"} {
            lassign $line - port direction setup hold memory
            dict set results $port direction $direction
            dict set results $port $name [list $setup $hold $memory]
        }
    }
    close $handle
}
if {$failures} {
    exit 1
}

# every port, then the worst port of each interface by the flat figure
set csv [open [file join $work model_compare.csv] w]
puts $csv "port,interface,direction,corner,flat_setup_ps,model_setup_ps,flat_hold_ps,model_hold_ps,memory_on_flat_path"
set worst {}
set spread {}
set optimistic {}
foreach port [lsort -dictionary [dict keys $results]] {
    set direction [dict get $results $port direction]
    set group [group_of $port]
    foreach corner {slow fast} {
        lassign [dict get $results $port flat_$corner] flat_setup flat_hold memory
        lassign [dict get $results $port model_$corner] model_setup model_hold
        puts $csv [join [list $port $group $direction $corner $flat_setup $model_setup $flat_hold $model_hold $memory] ,]
        # inputs: the largest setup and hold requirement; outputs: the latest and the earliest delay
        foreach {kind flat model} [list setup $flat_setup $model_setup hold $flat_hold $model_hold] {
            if {$flat eq "none"} continue
            set key [list $group $corner $kind]
            # The model is optimistic where it asks less of the integrator than the flat block does: a
            # smaller setup or hold requirement, an earlier latest or a later earliest delay.
            set early [expr {$direction eq "output" && $kind eq "hold"}]
            if {$model eq "none"} {
                lappend optimistic [list inf $port $corner $kind $flat none]
            } else {
                set difference [expr {$model - $flat}]
                set optimism [expr {$early ? $difference : -$difference}]
                if {$optimism > $tolerance} {
                    lappend optimistic [list $optimism $port $corner $kind $flat $model]
                }
                if {![dict exists $spread $key]} {
                    dict set spread $key [list $difference $port $difference $port]
                }
                lassign [dict get $spread $key] low low_port high high_port
                if {$difference < $low} {
                    lassign [list $difference $port] low low_port
                }
                if {$difference > $high} {
                    lassign [list $difference $port] high high_port
                }
                dict set spread $key [list $low $low_port $high $high_port]
            }
            set larger [expr {$direction eq "input" || $kind eq "setup"}]
            if {![dict exists $worst $key]} {
                dict set worst $key [list $port $flat $model $memory]
                continue
            }
            set held [lindex [dict get $worst $key] 1]
            if {($larger && $flat > $held) || (!$larger && $flat < $held)} {
                dict set worst $key [list $port $flat $model $memory]
            }
        }
    }
}
close $csv

set table [open [file join $work model_compare.txt] w]
set header [format "%-16s %-6s %-12s %-22s %9s %9s %9s %s" interface corner figure port flat model diff memory]
puts $table $header
foreach {group patterns} $groups {
    foreach corner {slow fast} {
        foreach kind {setup hold} {
            set key [list $group $corner $kind]
            if {![dict exists $worst $key]} continue
            lassign [dict get $worst $key] port flat model memory
            set direction [dict get $results $port direction]
            set figure [expr {$direction eq "input" ? "$kind req" : ($kind eq "setup" ? "max delay" : "min delay")}]
            set diff [expr {$model eq "none" ? "none" : [format %+.1f [expr {$model - $flat}]]}]
            puts $table [format "%-16s %-6s %-12s %-22s %9s %9s %9s %s" $group [dict get {slow SS fast FF} $corner] \
                             $figure $port $flat $model $diff $memory]
        }
    }
}
puts $table ""
puts $table "model less flat over every port of the interface, from the lowest to the highest (ps)"
puts $table [format "%-16s %-6s %-12s %9s %-22s %9s %s" interface corner figure lowest port highest port]
foreach {group patterns} $groups {
    foreach corner {slow fast} {
        foreach kind {setup hold} {
            set key [list $group $corner $kind]
            if {![dict exists $spread $key]} continue
            lassign [dict get $spread $key] low low_port high high_port
            set direction [dict get $results $low_port direction]
            set figure [expr {$direction eq "input" ? "$kind req" : ($kind eq "setup" ? "max delay" : "min delay")}]
            puts $table [format "%-16s %-6s %-12s %+9.1f %-22s %+9.1f %s" $group [dict get {slow SS fast FF} $corner] \
                             $figure $low $low_port $high $high_port]
        }
    }
}
puts $table ""
puts $table "input slew: $slew"
set optimistic [lsort -decreasing -real -index 0 $optimistic]
if {[llength $optimistic]} {
    puts $table "FAIL model against flat timing: [llength $optimistic] figures optimistic by more than $tolerance ps"
    foreach item [lrange $optimistic 0 19] {
        lassign $item optimism port corner kind flat model
        set direction [dict get $results $port direction]
        set figure [expr {$direction eq "input" ? "$kind req" : ($kind eq "setup" ? "max delay" : "min delay")}]
        puts $table [format "  %-22s %-3s %-10s flat %9s model %9s optimistic by %s ps" $port \
                         [dict get {slow SS fast FF} $corner] $figure $flat $model \
                         [expr {$optimism eq "inf" ? "an arc missing" : [format %.1f $optimism]}]]
    }
} else {
    puts $table "PASS model against flat timing: no figure optimistic by more than $tolerance ps"
}
close $table
puts [exec cat [file join $work model_compare.txt]]
puts "note: every port in [file join $work model_compare.csv]"
if {[llength $optimistic]} {
    exit 1
}
