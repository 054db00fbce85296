# ce_chain power grid, M1 to M6, with the supply pins on the M6 straps
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/taps.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The cell rails reach an M5 strap every 2.7 um: at 5.4 um, VSS dropped 1.06% next to a clock buffer in the
# east half (final_3).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The memories' supply pins are M4 bars across the whole macro. The core's M5 straps at 5.4 um cross a
# register file (8.36 um wide) once or twice per net, which left 1.46% of static drop at the west column;
# the memories get M5 straps of their own at 1.08 um, joined to the bars below and the M6 straps above.
define_pdn_grid -name memories -voltage_domains CORE -macro -default -orient {R0 R180 MX MY} \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

write_db $build_dir/pdn.odb
