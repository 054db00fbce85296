# ce_chain scan flops: every flop becomes its scan twin
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SE and SI stay open until the chains are stitched after global placement, so that the placer's
# timing repair does not buffer scan_en.
# ASAP7 has no scan flop with a Q output or an asynchronous reset, so such a flop stops the swap.
set flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFF(H|L)QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $name -> edge drive suffix]} {
        lappend flops [list $inst SDF${edge}x${drive}_$suffix]
    } elseif {[string match DFF* $name] || [string match DH* $name] || [string match DL* $name]} {
        error "[$inst getName] is a $name, which has no scan twin"
    }
}

foreach item $flops {
    lassign $item inst twin_name
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "no master $twin_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
}
puts "Scan: [llength $flops] flops replaced by scan flops"

global_connect

write_db $build_dir/scan.odb
