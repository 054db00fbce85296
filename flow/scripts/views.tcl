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
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
