# Layout picture of the release 1.2 ECO: the released top in grey, the patch's new cells and the wires of the
# nets it routed in colour
source [file join [file dirname [info script]] top_setup.tcl]

read_db $build_dir/final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set scale 3.0
set margin 12
set legend_width 300

set added {}
set routed {}
set handle [open $report_dir/eco_changes.txt]
while {[gets $handle line] >= 0} {
    switch [lindex $line 0] {
        added { dict set added [lindex $line 1] 1 }
        route { dict set routed [lindex $line 1] 1 }
    }
}
close $handle

proc point {x y} {
    global scale die margin
    return [list [expr {$margin + ($x - [$die xMin]) / 1000.0 * $scale}] [expr {$margin + ([$die yMax] - $y) / 1000.0 * $scale}]]
}

proc rectangle {box color {extra ""}} {
    global scale
    lassign [point [$box xMin] [$box yMax]] x y
    set width [expr {max(0.5, ([$box xMax] - [$box xMin]) / 1000.0 * $scale)}]
    set height [expr {max(0.5, ([$box yMax] - [$box yMin]) / 1000.0 * $scale)}]
    return "<rect x=\"[format %.1f $x]\" y=\"[format %.1f $y]\" width=\"[format %.1f $width]\" height=\"[format %.1f $height]\" fill=\"$color\"$extra/>"
}

set width [expr {[$die dx] / 1000.0 * $scale}]
set height [expr {[$die dy] / 1000.0 * $scale}]
set out [open $build_dir/eco_picture.svg w]
puts $out "<svg xmlns=\"http://www.w3.org/2000/svg\" width=\"[expr {int($width + 2 * $margin + $legend_width)}]\" height=\"[expr {int($height + 2 * $margin)}]\">"
puts $out "<rect width=\"100%\" height=\"100%\" fill=\"white\"/>"
puts $out "<rect x=\"$margin\" y=\"$margin\" width=\"[format %.1f $width]\" height=\"[format %.1f $height]\" fill=\"none\" stroke=\"#404040\"/>"

# released cells, then the routed nets' wires, then the new cells over them
set new_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match *FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
    if {[dict exists $added [$inst getName]]} {
        lappend new_cells $inst
    } elseif {[$master isBlock]} {
        puts $out [rectangle [$inst getBBox] #e4e4e4 " stroke=\"#808080\""]
    } else {
        puts $out [rectangle [$inst getBBox] #c8c8c8]
    }
}
foreach name [dict keys $routed] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set last {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
            set now [point {*}[lrange [$decoder getPoint] 0 1]]
            if {[llength $last] == 2} {
                # segments as thin rectangles, since the SVG converter draws every line black
                set x [expr {min([lindex $last 0], [lindex $now 0]) - 0.8}]
                set y [expr {min([lindex $last 1], [lindex $now 1]) - 0.8}]
                set dx [expr {abs([lindex $now 0] - [lindex $last 0]) + 1.6}]
                set dy [expr {abs([lindex $now 1] - [lindex $last 1]) + 1.6}]
                puts $out "<rect x=\"[format %.1f $x]\" y=\"[format %.1f $y]\" width=\"[format %.1f $dx]\" height=\"[format %.1f $dy]\" fill=\"#1f77b4\"/>"
            }
            set last $now
        } elseif {$opcode != $::odb::dbWireDecoder_VIA && $opcode != $::odb::dbWireDecoder_TECH_VIA} {
            set last {}
        }
    }
}
foreach inst $new_cells {
    set color [expr {[[$inst getMaster] isSequential] ? "#d62728" : "#ff7f0e"}]
    puts $out [rectangle [$inst getBBox] $color " stroke=\"$color\" stroke-width=\"1.5\""]
}

# legend
set y 20
foreach {color label} {#d62728 "new scan flops" #ff7f0e "new gates and repair buffers" #1f77b4 "nets the ECO routed" #c8c8c8 "release 1.1's cells" #e4e4e4 "ce_chain partitions"} {
    set x [expr {$width + 2 * $margin + 8}]
    puts $out "<rect x=\"[format %.1f $x]\" y=\"$y\" width=\"14\" height=\"14\" fill=\"$color\"/>"
    puts $out "<text x=\"[format %.1f [expr {$x + 20}]]\" y=\"[expr {$y + 12}]\" font-family=\"DejaVu Sans\" font-size=\"12\">$label</text>"
    incr y 22
}
puts $out "</svg>"
close $out
