# Instance boxes of a ce_chain stage for picture.py, grouped by top-level unit
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/$::env(STAGE).odb
set block [ord::get_db_block]

proc microns {box} {
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

set out [open $build_dir/$::env(STAGE).boxes w]
puts $out "die [microns [$block getDieArea]]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # filler would hide the cells
    if {[string match FILLER* [$master getName]]} continue
    if {[$master isBlock]} {
        set group memory
    } elseif {[string match TAPCELL* [$master getName]]} {
        set group tap
    } elseif {[regexp {^(u_[a-z_]+)/} [$inst getName] -> unit]} {
        set group $unit
    } else {
        set group added
    }
    puts $out "$group [microns [$inst getBBox]]"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            # the row pins on the south edge are on M5
            if {[[$box getTechLayer] getName] in [list $pin_layer M5]} {
                puts $out "pin [microns $box]"
            }
        }
    }
}
foreach blockage [$block getBlockages] {
    puts $out "blockage [microns [$blockage getBBox]]"
}
close $out
