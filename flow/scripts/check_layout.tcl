# Constraint, macro and supply checks of a placed stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_STAGE).odb 2_floorplan.sdc

set block [ord::get_db_block]
set faults {}

# Unconstrained endpoints and other gaps in the flow's constraints. A first
# timing update takes the library's own warnings out of the report.
report_tns
set gaps $::env(REPORTS_DIR)/check_setup.rpt
check_setup -verbose > $gaps
set channel [open $gaps]
set text [string trim [read $channel]]
close $channel
# The spare flops' clock pins are tied, so they are unclocked by design:
# they are counted and taken out of the report; any other gap is a fault
set spare_pins 0
set kept {}
foreach line [split $text "\n"] {
    if {[regexp {^\s+spare_[0-9]+_flop_[0-9]+/CLK$} $line]} {
        incr spare_pins
    } elseif {![regexp {^Warning: There are [0-9]+ unclocked register/latch pins\.$} $line]} {
        lappend kept $line
    }
}
set unclocked [regexp -all -inline {There are ([0-9]+) unclocked register/latch pins} $text]
set unclocked_count [expr {[llength $unclocked] ? [lindex $unclocked 1] : 0}]
if {$unclocked_count != $spare_pins} {
    lappend faults "[expr {$unclocked_count - $spare_pins}] unclocked register pins beside the spare flops ($gaps)"
}
if {[string trim [join $kept "\n"]] ne ""} {
    lappend faults "constraints have gaps ($gaps)"
}
puts "Unclocked spare flops (clock pin tied): $spare_pins"

# Every query of every mode's constraints must match something
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::checked_QUERY {*}$args]
        if {![llength $found]} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
foreach mode $::env(CHECK_MODES) {
    source $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NICKNAME)_$mode.sdc
}
foreach entry $::unmatched {
    lappend faults "constraint matches nothing: $entry"
}

# Macros: placed, inside the core, on the grid, apart
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend faults "macros $name and [$other getName] overlap"
        }
    }
}

# Supplies: every supply pin on a net, and each grid connected
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
# Before detailed placement the cells are off their rows, so only the grid is checked
set grid_options {}
if {[string compare $::env(CHECK_STAGE) 3_5] < 0} {
    set grid_options -floorplanning
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options -error_file $::env(REPORTS_DIR)/grid_$net.rpt} message]} {
        lappend faults "supply $net: $message"
    }
}

foreach fault [lrange $faults 0 49] {
    puts "FAULT: $fault"
}
if {[llength $faults]} {
    error "[llength $faults] layout faults in $::env(CHECK_STAGE)"
}
puts "Layout checks of $::env(CHECK_STAGE) passed: constraints, [llength $macros] macros, supplies"
