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
set sdc [setting MODEL_SDC constraints/desna_ce_views.sdc]

set tag [dict get {slow SS fast FF} $corner]
set inputs [list $top_dir/final.v $top_dir/final.spef $partition_dir/final.v $partition_dir/final.spef $sdc]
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

file mkdir [file dirname $output]
write_timing_model -library_name ${top}_$corner $output.new
source [file join [file dirname [info script]] .. flow scripts liberty_limits.tcl]
add_default_slew_limit $output.new 320
file rename -force $output.new $output
puts "wrote $output"
