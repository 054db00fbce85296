# Placed partition held to its constraints, macros and supplies
source [file join [file dirname [info script]] ../flow/scripts/setup.tcl]

set database $::env(DATABASE)
set failures 0

proc report_item {name passed detail} {
    global failures
    if {$passed} {
        puts "PASS $name $detail"
    } else {
        puts "FAIL $name $detail"
        incr failures
    }
}

# database and constraints
read_libraries
read_db $database
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# unconstrained endpoints and unclocked registers
set setup_report $build_dir/reports/check_setup.rpt
sta::redirect_file_begin $setup_report
check_setup -verbose
sta::redirect_file_end
set handle [open $setup_report]
set setup_lines [string trim [read $handle]]
close $handle
report_item constraints [expr {$setup_lines eq ""}] "check_setup: [llength [split $setup_lines \n]] lines in $setup_report"

# macros inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
report_item macro_count [expr {[llength $macros] == 8}] "[llength $macros] macros"
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] \
                      && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set apart 1
    foreach other $macros {
        set near [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] \
                && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            set apart 0
        }
    }
    report_item macro [expr {$inside && $on_grid && $fixed && $apart}] \
        "[$inst getName] inside $inside, on grid $on_grid, fixed $fixed, apart $apart"
}

# every supply pin on its net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 10} {
                puts "  open supply [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
report_item supplies [expr {$open_supplies == 0}] "$open_supplies supply pins without a net"
foreach net {VDD VSS} {
    report_item grid_$net [expr {![catch {check_power_grid -net $net} message]}] "check_power_grid -net $net"
}

puts "[expr {$failures == 0 ? "check_placed passed" : "check_placed failed: $failures items"}]"
exit [expr {$failures != 0}]
