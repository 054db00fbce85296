# Abstract and timing model of the placed ce_chain, for the top until the partition's final views exist
source [file join [file dirname [info script]] top_setup.tcl]

set corner $::env(CORNER)
set tag [dict get {slow SS fast FF} $corner]
set partition_build $project_dir/build/ce_chain

# One corner a session, because with several loaded the fast model takes the slow clock-to-output.
source $platform_dir/liberty_suppressions.tcl
foreach vt {L R SL} {
    foreach name [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                      OA_${vt}VT_${tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
                      SEQ_${vt}VT_${tag}_nldm_220123.lib] {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$name
    }
}
foreach macro {fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $partition_build/place.odb

# The placed partition's clock port drives its 6,700 flops and memories as one unbuffered net (590 fF),
# which the top's tree would have to drive. The routed partition's port drives its tree's root buffer,
# so one is put in here, at the pin.
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clock_input]
set tree_net [odb::dbNet_create $block clock_input]
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
}
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $tree_net
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
$root setLocation [expr {[$pin_box xMin] - [[$root getMaster] getWidth] - 2000}] [$pin_box yMin]
$root setPlacementStatus PLACED

read_sdc $project_dir/constraints/ce_chain.sdc
read_sdc $project_dir/constraints/ce_chain_budgets.sdc

# The arcs count from the clock pin, and an ideal latency stands in for the tree that the partition
# does not have yet, so the top sees its registers clocked that much after the pin.
# Without the partition's tree report (a checkout that has run only placement) the views carry no
# insertion delay, which serves the floorplan and its checks but not the top's tree.
if {[catch {partition_insertion} insertion]} {
    puts "Views: $insertion, so the views carry no insertion delay"
    set insertion 0.0
}
set_clock_latency $insertion [get_clocks clk]
puts "Views: ideal clock latency [format %.1f $insertion] ps"

# The partition's constraints drive every input with a BUFx4, which write_timing_model would count into
# every arc. The top times its own drivers, so the inputs are driven ideally here.
set_drive 0 [all_inputs]

source $platform_dir/setRC.tcl
estimate_parasitics -placement
set model $work_dir/${partition}_placed_$corner.lib
write_timing_model -library_name ${partition}_placed_$corner $model.full

# The placed partition's clock is one unbuffered net, so the model's clock tree delays (0.5 to 4 ns)
# describe no tree, while its arcs count from an ideal clock. OpenSTA subtracts those delays from every
# setup check at the pins, so the groups are dropped and the top sees the partition with ideal latency.
set input [open $model.full]
set output [open $model w]
set group {}
set depth 0
while {[gets $input line] >= 0} {
    if {$depth == 0 && [regexp {^\s*timing\(\) \{} $line]} {
        set group [list $line]
        set depth 1
        continue
    }
    if {$depth > 0} {
        lappend group $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth == 0 && ![string match *_clock_tree_path* [join $group \n]]} {
            puts $output [join $group \n]
        }
        continue
    }
    puts $output $line
}
close $input
close $output
file delete $model.full
source [file join [file dirname [info script]] liberty_limits.tcl]
add_default_slew_limit $model 320

if {$corner eq "slow"} {
    write_abstract_lef $work_dir/${partition}_placed.lef
}
