# ce_chain well taps and end caps
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/floorplan.odb

# Rows are cut around each memory and its halo, and every row segment gets a tap at both ends.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

write_db $build_dir/taps.odb
