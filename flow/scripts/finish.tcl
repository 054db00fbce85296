# ce_chain fill, final database, netlist, DEF and parasitics
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_setup.tcl]

set ::clock_tree_built 1
load_stage eco
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_scan_enable_exception

# fill
filler_placement $fill_cells
check_placement -verbose
global_connect

# The router's patches are lost in extraction, so everything is written before it.
write_db $build_dir/final.odb
write_verilog $build_dir/final.v
write_def $build_dir/final.def

# parasitics, one rule set for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
}

# ports and tree against the extracted wires
read_constraints
set_propagated_clock [all_clocks]
set_scan_enable_exception
report_clock_skew -digits 1 > $report_dir/final_skew.rpt
report_memory_clocks $report_dir/final_memory_clocks.rpt
report_stage final

