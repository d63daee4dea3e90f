# Placement of macros and partitions, shared by every level's floorplan

# A value in database units on a grid of pitch from base, rounded by
# direction (floor, ceil or round)
proc snap {value base pitch direction} {
    expr {$base + $pitch * int([tcl::mathfunc::$direction [expr {($value - $base) / double($pitch)}]])}
}

# The count instances of a master, sorted by name
proc instances_of {master_name count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    if {[llength $found] != $count} {
        error "expected $count of $master_name, found [llength $found]"
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

# A block fixed with its lower left corner at x, y (database units)
proc place_block {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Placed %s %s at (%.3f %.3f)" [$inst getName] $orient \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
