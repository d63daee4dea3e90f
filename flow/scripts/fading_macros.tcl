# Fading macros

source [file join [file dirname [info script]] block_placement.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]

# Macros stand on the site grid in x and on the M4 tracks of their pins,
# rounded so that they stay inside the core
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set track [[[ord::get_db_tech] findLayer M4] getPitch]
set dbu [$block getDbUnitsPerMicron]

set turned [expr {[info exists ::env(TURNED_MACROS)] && "fakeram7_256x32" in $::env(TURNED_MACROS)}]
set state [lindex [instances_of fakeram7_128x64 1] 0]
set sine [lindex [instances_of fakeram7_256x32 1] 0]

if {!$turned} {
    # Sine table upright on the east edge, its pins (the left edge in R0)
    # facing west into the rows
    set sine_x [expr {[$core xMax] - [[$sine getMaster] getWidth]}]
    place_block $sine [snap $sine_x 0 $site floor] [snap [$core yMin] 0 $track ceil] R0

    # Filter state RAM in the south-west corner, mirrored so that its pins
    # face east; the configuration pins enter the west edge above it
    place_block $state [snap [$core xMin] 0 $site ceil] [snap [$core yMin] 0 $track ceil] MY
    return
}

# The strip: filter state RAM at the east end, flush with the south edge,
# its pins (the left edge in R0) facing west into the rows
set state_x [expr {[$core xMax] - [[$state getMaster] getWidth]}]
place_block $state [snap $state_x 0 $site floor] [snap [$core yMin] 0 $track ceil] R0

# Sine table turned a quarter (R270: the left edge of R0 becomes the north
# edge), flush with the south edge, so that it lies 8.36 um high with its
# pin row facing the rows above it. It stands west of the middle, under
# the phase logic that addresses it. Turned, its pins lie along x at
# 0.528 um, reached from M5 alone, so its x is the site nearest
# SINE_TABLE_X that puts every pin's centre on an M5 track, and its y the
# first above the core's edge that puts the pin row on an M4 track.
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set track_x [lindex [$grid getGridX] 0]
set m5 [expr {[lindex [$grid getGridX] 1] - $track_x}]
set target [expr {[$core xMin] + round($::env(SINE_TABLE_X) * $dbu)}]
$sine setOrient R270
$sine setLocation 0 0
set sine_x ""
for {set step 0} {$step < 64 && $sine_x eq ""} {incr step} {
    foreach x [list [expr {$target + $step * $site}] [expr {$target - $step * $site}]] {
        set x [snap $x [$core xMin] $site round]
        $sine setLocation $x [$core yMin]
        set box [[$sine findITerm addr_in[0]] getBBox]
        if {(([$box xMin] + [$box xMax]) / 2 - $track_x) % $m5 == 0} {
            set sine_x $x
            break
        }
    }
}
if {$sine_x eq ""} {
    error "no site near SINE_TABLE_X puts the sine table's pins on M5 tracks"
}
set grid4 [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set track_y [lindex [$grid4 getGridY] 0]
set m4 [expr {[lindex [$grid4 getGridY] 1] - $track_y}]
set box [[$sine findITerm addr_in[0]] getBBox]
set pin_y [expr {([$box yMin] + [$box yMax]) / 2 - [$core yMin]}]
set sine_y [expr {[$core yMin] + ($m4 - ([$core yMin] + $pin_y - $track_y) % $m4) % $m4}]
place_block $sine $sine_x $sine_y R270
set box [[$sine findITerm addr_in[0]] getBBox]
puts [format "Sine table pin addr_in\[0\] at (%.3f %.3f), on the north edge at %.3f" \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [expr {[[$sine getBBox] yMax] / double($dbu)}]]
