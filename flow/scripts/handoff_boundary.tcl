# Pins by edge and supply straps of a final layout, for the hand-off

read_db $::env(RESULTS_DIR)/6_final.odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc microns {value} {
    return [format %.3f [expr {double($value) / $::units}]]
}

# Most common spacing of sorted positions (um), and the least
proc spacing {positions} {
    set positions [lsort -real $positions]
    set gaps {}
    foreach a [lrange $positions 0 end-1] b [lrange $positions 1 end] {
        lappend gaps [format %.3f [expr {$b - $a}]]
    }
    if {![llength $gaps]} {
        return {- -}
    }
    set counts {}
    foreach gap $gaps {
        dict incr counts $gap
    }
    set common [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
    return [list $common [tcl::mathfunc::min {*}$gaps]]
}

# Pins
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box xMin] <= [$die xMin]} {
                set edge west
            } elseif {[$box xMax] >= [$die xMax]} {
                set edge east
            } elseif {[$box yMin] <= [$die yMin]} {
                set edge south
            } else {
                set edge north
            }
            lappend pins [list [$bterm getName] [string tolower [$bterm getIoType]] $edge \
                [[$box getTechLayer] getName] [microns $x] [microns $y] \
                [microns [expr {[$box xMax] - [$box xMin]}]] [microns [expr {[$box yMax] - [$box yMin]}]]]
        }
    }
}

set channel [open $::env(HANDOFF_OUT).pins.txt w]
puts $channel "# [$block getName] pins, die [microns [$die xMax]] x [microns [$die yMax]] um"
puts $channel "# edge  layer  pins  pitch (most common, least), span along the edge"
foreach edge {north east south west} {
    set on_edge [lsearch -all -inline -index 2 $pins $edge]
    foreach layer [lsort -unique [lmap pin $on_edge { lindex $pin 3 }]] {
        set here [lsearch -all -inline -index 3 $on_edge $layer]
        set along [expr {$edge in {north south} ? 4 : 5}]
        set positions [lmap pin $here { lindex $pin $along }]
        lassign [spacing $positions] common least
        set span "[tcl::mathfunc::min {*}$positions] to [tcl::mathfunc::max {*}$positions]"
        puts $channel [format "# %-5s %-6s %4d  %s, %s um, %s um" $edge $layer [llength $here] $common $least $span]
        puts [format "Pins %s %s: %d, pitch %s um (least %s um), %s um" $edge $layer [llength $here] $common $least $span]
    }
}
puts $channel [format "%-28s %-6s %-5s %-5s %9s %9s %7s %7s" port dir edge layer x y width height]
foreach pin [lsort -index 0 -dictionary $pins] {
    puts $channel [format "%-28s %-6s %-5s %-5s %9s %9s %7s %7s" {*}$pin]
}
close $channel

# Supply straps: width, count and spacing of each rail's straps on each
# layer, from the special wiring (vias and their landing pieces left out)
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set width [expr {min([$wire getDX], [$wire getDY])}]
            set length [expr {max([$wire getDX], [$wire getDY])}]
            set vertical [expr {[$wire getDY] > [$wire getDX]}]
            set centre [expr {$vertical ? ([$wire xMin] + [$wire xMax]) / 2 : ([$wire yMin] + [$wire yMax]) / 2}]
            set key [list [$net getName] [[$wire getTechLayer] getName] [expr {$vertical ? "vertical" : "horizontal"}] [microns $width]]
            dict lappend straps $key [list [microns $centre] [microns $length]]
        }
    }
}

set channel [open $::env(HANDOFF_OUT).supply.txt w]
puts $channel "# [$block getName] supply straps (um): rail, layer, direction, width, count, pitch (most common, least), first centre, longest"
foreach key [lsort -dictionary [dict keys $straps]] {
    set positions [lsort -unique -real [lmap strap [dict get $straps $key] { lindex $strap 0 }]]
    set longest [tcl::mathfunc::max {*}[lmap strap [dict get $straps $key] { lindex $strap 1 }]]
    if {$longest < 5.0} continue
    lassign [spacing $positions] common least
    set line [format "%-4s %-4s %-10s %6s %5d %8s %8s %9s %9s" {*}$key [llength $positions] $common $least [lindex $positions 0] $longest]
    puts $channel $line
    puts "Straps $line"
}
close $channel
