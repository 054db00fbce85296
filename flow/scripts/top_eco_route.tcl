# desna_ce ECO routing of the nets that a round changed, then its parasitics and reports
source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] top_eco_procs.tcl]
source [file join [file dirname [info script]] eco_electrical.tcl]

set extraction_rules $platform_dir/rcx_patterns.rules
set input_stage [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "route"}]
set output_stage [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "eco"}]
set repair_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "full"}]
# The last round must leave no violation of timing, of the electrical limits or of a partition budget.
set last_round [expr {[info exists ::env(ECO_LAST)] && $::env(ECO_LAST)}]

set ::clock_tree_built 1
load_stage ${output_stage}_unrouted
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_test_exceptions

# pins left without an access point by earlier tries
# The detailed router can stop with DRT-1231 at a pin of a net that kept its old wire, untouched by the
# round. Started again in the same session, it then left 1,570 and 1,110 violations (route_17's second
# round). In a new session with that pin's net unrouted, the same round routed clean. In repair_c908d5f's
# first round each new session met the error at another pin that kept its wire (a scan-enable pin with no
# changed cell within 2 um, another scan-enable pin, then a FIFO flop's SI), while the violations left
# fell (3,605 after the first pass of the second session, 262 after the second pass of the third). So
# each pin's net and the nets of every cell within 2 um of it lose their wires, and up to ECO_TRIES
# sessions are run.
set tries_allowed $::env(ECO_TRIES)
set retry_file $build_dir/${output_stage}_retry.txt
set tries {}
if {[file exists $retry_file]} {
    set handle [open $retry_file]
    set tries [split [string trim [read $handle]] "\n"]
    close $handle
}
foreach pin $tries {
    set separator [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
    if {$inst eq "NULL"} {
        error "ECO: no cell for pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$separator + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO: no net on pin $pin"
    }
    set reach [$block micronsToDbu 2.0]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    set freed {}
    foreach other [$block getInsts] {
        set bounds [$other getBBox]
        if {[$bounds xMax] < $x0 || [$bounds xMin] > $x1 || [$bounds yMax] < $y0 || [$bounds yMin] > $y1} continue
        foreach other_iterm [$other getITerms] {
            set net [$other_iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            lappend freed [$net getName]
        }
    }
    puts "ECO: [[$iterm getNet] getName] and [expr {[llength $freed] - 1}] more nets within 2 um rerouted, for $pin"
}

# The global router skips every net that has a wire, so only the changed nets are routed and get new guides.
# It gets M8 at no capacity, as in routing, or it takes M7 over the partitions as blocked.
global_routing_layers
global_route -congestion_report_file $report_dir/${output_stage}_congestion.rpt -verbose
signal_routing_layers

utl::teeStringBegin
set failed [catch {
    detailed_route -output_drc $report_dir/${output_stage}_drc.rpt -output_maze $build_dir/${output_stage}_maze.log \
        -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
} message]
set route_log [utl::teeStringEnd]
if {$failed} {
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin]} {
        error $message
    }
    lappend tries $pin
    set handle [open $retry_file w]
    puts $handle [join $tries "\n"]
    close $handle
    if {[llength $tries] < $tries_allowed} {
        puts "ECO: DRT-1231 at $pin, routing again in a new session"
        exit 3
    }
    if {$repair_mode ne "sizing"} {
        error "ECO: DRT-1231 at [join $tries {, }]"
    }

    # The second round then gives way: its threshold-voltage swaps stand if it made no other change before
    # them, and otherwise the first round's database.
    set kept $input_stage
    if {[file exists $build_dir/${output_stage}_swaps.odb]} {
        set kept ${output_stage}_swaps
    }
    puts "ECO: DRT-1231 at [join $tries {, }], so the round's new wires are dropped: $kept stands as $output_stage"
    file copy -force $build_dir/$kept.odb $build_dir/$output_stage.odb
    file copy -force $build_dir/$input_stage.spef $build_dir/$output_stage.spef
    foreach report {setup.rpt hold.rpt electrical.rpt metrics.txt} {
        file copy -force $report_dir/${kept}_$report $report_dir/${output_stage}_$report
    }
    file copy -force $report_dir/${input_stage}_drc.rpt $report_dir/${output_stage}_drc.rpt
    exit 0
}
check_antennas

# nets that the router moved besides the changed ones
set others 0
set handle [open $build_dir/${output_stage}_signatures.txt]
while {[gets $handle line] >= 0} {
    set separator [string last " " $line]
    set name [string range $line 0 [expr {$separator - 1}]]
    set signature [string range $line [expr {$separator + 1}] end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [wire_signature $net] ne $signature} {
        incr others
    }
}
close $handle
puts "ECO: [detailed_route_num_drvs] routing violations, $others other nets rerouted by the router"

# The second extraction damages the wires as well, so the database is written before it.
write_db $build_dir/$output_stage.odb

# timing on the new wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/$output_stage.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$output_stage.spef
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_test_exceptions
report_stage $output_stage
if {$last_round} {
    write_verilog $work_dir/$output_stage.v
    set budget_short [flat_budgets $output_stage $work_dir/$output_stage.v $build_dir/$output_stage.spef]
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set electrical [electrical_violations]
    if {$setup < 0 || $hold < 0 || $electrical > 0 || [llength $budget_short] > 0} {
        file delete $build_dir/$output_stage.odb
        error "ECO: the last round leaves setup [format %.1f [sta::time_sta_ui $setup]] ps, hold [format %.1f [sta::time_sta_ui $hold]] ps, $electrical electrical violations and [llength $budget_short] pin checks short of their budget"
    }
}
