# ce_chain abstract and timing view at one corner
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_setup.tcl]

set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set view_dir $build_dir/views
file mkdir $view_dir

# One corner a session, because with several loaded every view takes the slow clock-to-output.
source $platform_dir/liberty_suppressions.tcl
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
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
read_sdc $project_dir/constraints/ce_chain_views.sdc
set_propagated_clock [all_clocks]

# The clock's latency inside the partition goes into every arc, and none from outside it.
set_clock_latency -source 0 [all_clocks]
set view_lib $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $view_lib

# clock slew limit
# write_timing_model gives clk no limit, and its arcs hold only near the 30 ps edge of the views' SDC.
# The cap puts a slower clock net at a partition into the top's slew report instead of hiding it.
set clock_slew_limit 60
set handle [open $view_lib]
set text [read $handle]
close $handle
set pattern {(\n( *)pin\("clk"\) \{\n *direction : input;\n *clock : true;\n)}
if {![regsub $pattern $text "\\1\\2  max_transition : $clock_slew_limit;\n" text]} {
    error "$view_lib has no clock pin clk"
}
set handle [open $view_lib w]
puts -nonewline $handle $text
close $handle

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
