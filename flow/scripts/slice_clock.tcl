# Procedures of the slice's clock scripts

proc microns {value} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    format %.3f [expr {$value / double($dbu)}]
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc overlaps_fixed {x y width height} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        if {[$box xMin] < $x + $width && [$box xMax] > $x && [$box yMin] < $y + $height && [$box yMax] > $y} {
            return 1
        }
    }
    return 0
}

# A clock cell goes on the free site nearest to (x, y), searching the
# nearest rows outward, and is fixed there. Movable cells under it are
# legalized by the next detailed placement.
proc place_fixed {inst x y} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set candidates {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box xMin] > $x || [$box xMax] < $x} continue
        lappend candidates [list [expr {abs([$box yMin] + $height / 2 - $y)}] $row]
    }
    foreach entry [lrange [lsort -integer -index 0 $candidates] 0 7] {
        set row [lindex $entry 1]
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set base [expr {[$box xMin] + $site * round(($x - $width / 2 - [$box xMin]) / double($site))}]
        for {set step 0} {$step < 60} {incr step} {
            foreach sign {1 -1} {
                set left [expr {$base + $sign * $step * $site}]
                if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
                if {[overlaps_fixed $left [$box yMin] $width $height]} continue
                $inst setOrient [$row getOrient]
                $inst setLocation $left [$box yMin]
                $inst setPlacementStatus FIRM
                return
            }
        }
    }
    error "no free site for [$inst getName] near ([microns $x] [microns $y])"
}

proc move_load {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# A pin's clock arrival (ps) is the middle of its early and late latency
# at one corner
proc clock_arrival {pin scene} {
    with_output_to_variable report [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# A partition's registers are later than its clock pin by their mean
# clock arrival behind the pin, measured on the partition's own layout at
# an edge of no slew (DESIGN_CORNER.insertion beside the views), plus what
# the view's clock tree path gains from there to the slew at the pin (the
# middle of min_clock_tree_path and max_clock_tree_path, rising, tables
# over the slew) (ps)
proc view_table_insertion {text design corner slew} {
    set ends {}
    foreach side {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $side]
        if {![regexp $pattern $text -> template values]} {
            error "no clock tree insertion in the $corner view of $design"
        }
        set values [split $values ,]
        if {$template eq "scalar"} {
            lappend ends [lindex $values 0]
            continue
        }
        regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"\)} $template] $text -> index
        set index [split $index ,]
        for {set i 0} {$i < [llength $index] - 2 && $slew > [lindex $index $i+1]} {incr i} {}
        lassign [lrange $index $i $i+1] low high
        lassign [lrange $values $i $i+1] at_low at_high
        lappend ends [expr {$at_low + ($at_high - $at_low) * ($slew - $low) / ($high - $low)}]
    }
    expr {([lindex $ends 0] + [lindex $ends 1]) / 2}
}

proc view_insertion {design corner slew} {
    set file [open $::env(PARTITION_VIEWS)/${design}_$corner.lib]
    set text [read $file]
    close $file
    set measured_file $::env(PARTITION_VIEWS)/${design}_$corner.insertion
    if {![file exists $measured_file]} {
        error "no measured register arrival of $design at $corner ($measured_file)"
    }
    set file [open $measured_file]
    lassign [read $file] measured_corner measured
    close $file
    if {$measured_corner ne $corner || ![string is double -strict $measured]} {
        error "$measured_file does not hold the $corner corner's arrival"
    }
    expr {$measured + [view_table_insertion $text $design $corner $slew] - [view_table_insertion $text $design $corner 0]}
}

# Mean register arrival of a partition at one corner: its clock pin and
# its registers' measured arrival behind it (view_insertion) at that
# pin's slew
proc partition_arrival {pin design scene} {
    set slew [get_property $pin slew_max_rise]
    expr {[clock_arrival $pin $scene] + [view_insertion $design $scene $slew]}
}

# Delay cells in front of a clock pin, one at a time, until the measure
# (a command giving a lateness in ps, negative while early) reaches zero.
# The last cell stays only if it brings the lateness nearer zero. The
# cells are placed westward from (x, y) and returned.
proc delay_chain {prefix master iterm x y measure} {
    set block [ord::get_db_block]
    set cells {}
    set lateness [{*}$measure]
    while {$lateness < 0} {
        set name ${prefix}_[llength $cells]
        set inst [odb::dbInst_create $block $master $name]
        place_fixed $inst [expr {$x - (2 + [llength $cells]) * [$master getWidth]}] $y
        set net [odb::dbNet_create $block ${name}_out]
        $net setSigType CLOCK
        set driver [$iterm getNet]
        [$inst findITerm A] connect $driver
        [$inst findITerm Y] connect $net
        move_load $iterm $net
        estimate_parasitics -placement
        set before $lateness
        set lateness [{*}$measure]
        if {$lateness > -$before} {
            move_load $iterm $driver
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            estimate_parasitics -placement
            set lateness $before
            break
        }
        lappend cells $inst
    }
    puts [format "%s: %d delay cells, %.1f ps from the target" $prefix [llength $cells] $lateness]
    return $cells
}
