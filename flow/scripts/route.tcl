# ce_chain detailed routing
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_setup.tcl]

set ::clock_tree_built 1
load_stage groute
set_scan_enable_exception
read_guides $build_dir/route.guide

# ASAP7 has no antenna rules, so check_antennas only confirms that.
check_antennas

# detailed route
detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $build_dir/maze.log \
    -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
check_antennas
write_db $build_dir/route.odb
