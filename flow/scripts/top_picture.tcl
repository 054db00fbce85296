# Layout picture of a desna_ce stage as SVG, coloured by unit: STAGE=place openroad -exit top_picture.tcl
source [file join [file dirname [info script]] top_setup.tcl]

read_db $build_dir/$::env(STAGE).odb
set block [ord::get_db_block]
set die [$block getDieArea]
set scale 3.0
set legend_width 300
set margin 12

set colors {
    partition #d8d8d8 u_merge #d62728 u_symbol_pipe #1f77b4 u_regs #2ca02c u_combiner #9467bd
    added #17becf tap #b0b0b0 other #8c564b pin #ff7f0e
}
set labels {
    partition "ce_chain partitions" u_merge "merge FIFOs and matrix register" u_symbol_pipe "symbol stages"
    u_regs "AXI registers" u_combiner "packet control" added "added in the flow" tap "taps and end caps"
    other "reset synchronizers, configuration" pin "pins"
}

proc group_of {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return partition
    }
    if {[string match TAPCELL* [$master getName]]} {
        return tap
    }
    # filler would hide the cells
    if {[string match FILLER* [$master getName]]} {
        return filler
    }
    if {[regexp {^(u_[a-z_]+)/} [$inst getName] -> unit] && $unit in {u_merge u_symbol_pipe u_regs u_combiner}} {
        return $unit
    }
    # Synthesis names its own cells _N_ or after their register, with a $ suffix.
    if {[string match u_* [$inst getName]] || [regexp {^_|\$} [$inst getName]]} {
        return other
    }
    return added
}

proc rectangle {box color {extra ""}} {
    global scale die
    global margin
    set x [expr {$margin + ([$box xMin] - [$die xMin]) / 1000.0 * $scale}]
    set y [expr {$margin + ([$die yMax] - [$box yMax]) / 1000.0 * $scale}]
    set width [expr {max(0.5, ([$box xMax] - [$box xMin]) / 1000.0 * $scale)}]
    set height [expr {max(0.5, ([$box yMax] - [$box yMin]) / 1000.0 * $scale)}]
    return "<rect x=\"[format %.1f $x]\" y=\"[format %.1f $y]\" width=\"[format %.1f $width]\" height=\"[format %.1f $height]\" fill=\"$color\"$extra/>"
}

set width [expr {[$die dx] / 1000.0 * $scale}]
set height [expr {[$die dy] / 1000.0 * $scale}]
set out [open $build_dir/$::env(STAGE).svg w]
puts $out "<svg xmlns=\"http://www.w3.org/2000/svg\" width=\"[expr {int($width + 2 * $margin + $legend_width)}]\" height=\"[expr {int($height + 2 * $margin)}]\">"
puts $out "<rect width=\"100%\" height=\"100%\" fill=\"white\"/>"
puts $out "<rect x=\"$margin\" y=\"$margin\" width=\"[format %.1f $width]\" height=\"[format %.1f $height]\" fill=\"none\" stroke=\"#404040\"/>"

# partitions first, cells over them
foreach group [concat partition [lsearch -all -inline -not -exact [dict keys $colors] partition]] {
    foreach inst [$block getInsts] {
        if {[group_of $inst] ne $group} continue
        set box [$inst getBBox]
        set extra [expr {$group eq "partition" ? " stroke=\"#606060\"" : ""}]
        puts $out [rectangle $box [dict get $colors $group] $extra]
        if {$group eq "partition"} {
            set label_x [expr {$margin + (([$box xMin] + [$box xMax]) / 2 - [$die xMin]) / 1000.0 * $scale}]
            set label_y [expr {$margin + ([$die yMax] - ([$box yMin] + [$box yMax]) / 2) / 1000.0 * $scale}]
            puts $out "<text x=\"[format %.1f $label_x]\" y=\"[format %.1f $label_y]\" font-family=\"DejaVu Sans\" font-size=\"16\" text-anchor=\"middle\">[$inst getName] [$inst getOrient]</text>"
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out [rectangle $box [dict get $colors pin]]
        }
    }
}

# legend
set y 20
foreach group [dict keys $colors] {
    set x [expr {$width + 2 * $margin + 8}]
    puts $out "<rect x=\"[format %.1f $x]\" y=\"$y\" width=\"14\" height=\"14\" fill=\"[dict get $colors $group]\"/>"
    puts $out "<text x=\"[format %.1f [expr {$x + 20}]]\" y=\"[expr {$y + 12}]\" font-family=\"DejaVu Sans\" font-size=\"12\">[dict get $labels $group]</text>"
    incr y 22
}
puts $out "</svg>"
close $out
