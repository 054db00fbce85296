# ce_chain stage settings and libraries

set design ce_chain
set project_dir [file normalize [file join [file dirname [info script]] ../..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
# CE_BUILD_DIR moves the stages onto a copy of the partition's results (build/ce_chain unless set).
set build_dir $project_dir/build/ce_chain
if {[info exists ::env(CE_BUILD_DIR)]} {
    set build_dir [file normalize $::env(CE_BUILD_DIR)]
}
set report_dir $build_dir/reports
set sdc_file $project_dir/constraints/ce_chain.sdc
set budgets_file $project_dir/constraints/ce_chain_budgets.sdc
file mkdir $report_dir

set threads 8
if {[info exists ::env(NUM_CORES)]} {
    set threads $::env(NUM_CORES)
}
set_thread_count $threads

# libraries
set vts {L R SL}
set macros {fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# The platform's list and the plain flops, which repair must not bring back after the scan swap.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFHQN* DFFLQN*}

# floorplan
set target_utilization 0.54
set core_margin 2.16
set pin_layer M4
set pin_pitch 0.096
set pin_length 0.24
set macro_halo_x 2.16
set macro_halo_y 1.08
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# Repair at placement, the clock tree and hold repair grow the cell area of the scan netlist by this
# share, which the outline allows for. Two routed builds of the same netlist grew by 6.4%.
set growth_allowance 0.064

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# placement
set place_density 0.60
set scan_chains 8
set lockup_cell DLLx1_ASAP7_75t_L
set enable_buffers {BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set enable_fanout 20

proc read_libraries {} {
    global platform_dir vts macros
    source $platform_dir/liberty_suppressions.tcl
    define_corners slow fast
    foreach {corner tag} {slow SS fast FF} {
        # Cells first: the first library read sets the units (ps, fF).
        foreach vt $vts {
            foreach name [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                              OA_${vt}VT_${tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
                              SEQ_${vt}VT_${tag}_nldm_220123.lib] {
                read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_$name
            }
        }
        foreach macro $macros {
            read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
        }
    }
}

proc read_cell_lefs {} {
    global platform_dir vts macros tech_lef
    read_lef $tech_lef
    foreach vt $vts {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform_dir/lef/$macro.lef
    }
}

# the flow's constraints, then the port budgets
proc read_constraints {} {
    global sdc_file budgets_file
    read_sdc $sdc_file
    read_sdc $budgets_file
}

# Every stage after the floorplan starts here.
proc load_stage {input} {
    global build_dir platform_dir dont_use min_routing_layer max_routing_layer min_clock_layer
    read_libraries
    read_db $build_dir/$input.odb
    read_constraints
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
}
