# desna_ce power grid: rails and M5/M6 straps for the top's own cells, M7 to M9 over the whole die
source [file join [file dirname [info script]] top_setup.tcl]

read_cell_lefs
read_db $build_dir/floorplan.odb
# The partitions' M6 obstruction comes first: without it the core grid's M6 straps ran across the
# partitions (48 of them in route_10 and route_11), and with it the partitions' own grid still lays its
# V6 arrays on their M6 supply pins (6,996 V6 arrays in the whole grid).
add_partition_obstructions

# The rows stop at the partitions' halo, so the edge rail of the last row lies on the halo's boundary, and
# pdngen stops the core straps there too. A strap that ends on a rail gets no via to it, and pdngen then
# trims the strap back to its last via: in route_12 the south band's top VSS rail (y 23.22 um) had no
# connection between x 160 and 240 um and reached a drop of 2.90%. For the grid the halo is therefore
# half a row smaller, so each core strap reaches past the edge rails and lands its via on them, and the
# placement halo is restored afterwards.
set strap_halo [expr {round(($partition_halo - 0.135) * 1000)}]
foreach name $instances {
    set inst [[ord::get_db_block] findInst $name]
    odb::dbBox_destroy [$inst getHalo]
    odb::dbBox_create $inst $strap_halo $strap_halo $strap_halo $strap_halo
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top cells in the bands, the spine and the margins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
# The M6 pairs keep the 4 um below the southern partitions free. At an offset of 0.513 um a pair ran along
# the south band's top edge (y 23.05 to 23.72 um), where the band's M7 straps end on it; a row that came
# down M7 over one of those straps could then step aside only in the 0.096 um between the pair, and route_11
# kept 16 such violations to its end. The pairs also stay 0.7 um off the partitions' own M6 supply pins
# (VSS at 4.149 to 4.437 um and VDD at 5.073 to 5.361 um in each 5.4 um), since at an offset of 3.213 um
# the grid laid its straps over those pins across the partitions and global routing failed (GRT-0228).
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.82
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's own via arrays break the V6 and V8 cut spacing, so the pitches are set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: own M7 and M8 straps over each instance
set m7_pitch 5.4
set m7_pair 1.088
set m8_pitch 6.4

# The sign-off's drop analysis draws the current of each M6 supply strap at the strap's midpoint, which is
# on the partition's vertical axis. A VSS and VDD pair is therefore centred on that axis, with extra pairs
# halfway between the regular ones within 14 um of it. Offsets count from the instance's left edge, in
# either orientation.
set axis [expr {[[[ord::get_db] findMaster $partition] getWidth] / 2000.0}]
set m7_offset [expr {fmod($axis - $m7_pair / 2, $m7_pitch)}]
set band_offset [expr {$axis - $m7_pair / 2 - 2.5 * $m7_pitch}]

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition -orient {R0 MY}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset $m7_offset \
    -starts_with GROUND
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset $band_offset \
    -number_of_straps 6 -starts_with GROUND
add_pdn_stripe -grid partitions -layer M8 -width 1.6 -spacing 1.6 -pitch $m8_pitch -offset 1.6
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8}
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch 0.114

pdngen

set halo [expr {round($partition_halo * 1000)}]
foreach name $instances {
    set inst [[ord::get_db_block] findInst $name]
    odb::dbBox_destroy [$inst getHalo]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

write_db $build_dir/pdn.odb
