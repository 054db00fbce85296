# Hand-off views of ce_chain or desna_ce, one session a corner or mode
set project_dir [file normalize [file join [file dirname [info script]] ../..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vts {L R SL}
set macros {fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64}
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 2}]

set level $::env(HANDOFF_LEVEL)
set session $::env(HANDOFF_SESSION)
set partition_dir [file normalize $::env(HANDOFF_CE_DIR)]
set top_dir [file normalize $::env(HANDOFF_TOP_DIR)]
set output_dir [file normalize $::env(HANDOFF_DIR)]
set partition_views $output_dir/ce_chain
set level_dir [dict get [list ce_chain $partition_dir desna_ce $top_dir] $level]
set view_dir $output_dir/$level
file mkdir $view_dir

set inputs [list $level_dir/final.odb $level_dir/final.spef]
if {$level eq "desna_ce"} {
    lappend inputs $partition_views/ce_chain_slow.lib $partition_views/ce_chain_fast.lib
}
foreach path $inputs {
    if {![file exists $path]} {
        error "$path does not exist"
    }
}

proc read_corner {corner {scene ""}} {
    global platform_dir vts macros level partition_views
    set tag [dict get {slow SS fast FF} $corner]
    set scope [expr {$scene eq "" ? {} : [list -corner $scene]}]
    foreach vt $vts {
        foreach name [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                          OA_${vt}VT_${tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
                          SEQ_${vt}VT_${tag}_nldm_220123.lib] {
            read_liberty {*}$scope $platform_dir/lib/NLDM/asap7sc7p5t_$name
        }
    }
    if {$level eq "ce_chain"} {
        foreach macro $macros {
            read_liberty {*}$scope $platform_dir/lib/NLDM/$macro.lib
        }
    } else {
        read_liberty {*}$scope $partition_views/ce_chain_$corner.lib
    }
}

source $platform_dir/liberty_suppressions.tcl
set ::clock_tree_built 1

# timing model of one corner
if {$session in {slow fast}} {
    if {$level ne "ce_chain"} {
        error "the timing model of $level is written from the flat block by scripts/handoff_model.tcl"
    }
    # One corner a session, because with several loaded the fast view takes the slow clock-to-output.
    read_corner $session
    read_db $level_dir/final.odb
    read_spef $level_dir/final.spef
    read_sdc $project_dir/constraints/ce_chain_views.sdc
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${level}_$session $view_dir/${level}_$session.lib
    source [file join [file dirname [info script]] liberty_limits.tcl]
    add_default_slew_limit $view_dir/${level}_$session.lib 320
    exit 0
}

# constraints of one mode, both corners loaded as in the flow
define_corners slow fast
read_corner slow slow
read_corner fast fast
read_db $level_dir/final.odb
foreach corner {slow fast} {
    read_spef -corner $corner $level_dir/final.spef
}
read_sdc $project_dir/constraints/${level}_$session.sdc
# The partition's per-pin budgets follow its mode constraints, as in its sign-off configuration.
if {$level eq "ce_chain"} {
    read_sdc $project_dir/constraints/ce_chain_budgets.sdc
    if {$session eq "shift"} {
        read_sdc $project_dir/constraints/ce_chain_shift_budgets.sdc
    }
}
set_propagated_clock [all_clocks]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    foreach corner {slow fast} {
        puts "mean clock arrival $clock $corner [format %.1f [mean_clock_arrival $clock $corner]] ps"
    }
}
write_sdc -no_timestamp $view_dir/${level}_$session.sdc

# abstract and netlist, once
if {$session eq "func"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
    write_verilog $view_dir/$level.v
}
