# Congestion map of the slice's first global routes, by area of the floorplan
#
# Routes the tree's stage (4_cts) once, without the router's rip-up rounds
# (-congestion_iterations 0), so that the report holds every gcell edge
# that the first routes take over the derated capacity; then counts those
# edges in the areas where the floorplan packs the top's wires: the side
# strips, the pockets, the channel above the fading partition, its ends
# and the mouths of the channels between the engines.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

set report $::env(REPORTS_DIR)/congestion_first_routes.rpt
file delete $report
global_route -congestion_iterations 0 -allow_congestion -congestion_report_file $report

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# Partition boxes (um)
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in {tap_engine fading_generator}} {
        set box [$inst getBBox]
        set boxes([$inst getName]) [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
lassign $boxes(u_fading) fx1 fy1 fx2 fy2
lassign $boxes(u_engine_2) w2x1 w2y1 w2x2 w2y2
lassign $boxes(u_engine_3) e3x1 e3y1 e3x2 e3y2
lassign $boxes(u_engine_0) w0x1 w0y1 w0x2 w0y2
set cx1 [um [$core xMin]]
set cy1 [um [$core yMin]]
set cx2 [um [$core xMax]]
set cy2 [um [$core yMax]]

# Areas in the order they are tried: the first that holds an edge's centre
set areas [list \
    "channel above the fading partition, west end" [list $cx1 $fy2 [expr {$fx1 + 6}] $w2y1] \
    "channel above the fading partition, east end" [list [expr {$fx2 - 6}] $fy2 $cx2 $e3y1] \
    "mouth of the vertical channel, south" [list $w2x2 [expr {$fy2}] $e3x1 [expr {$w2y1 + 6}]] \
    "channel above the fading partition" [list $fx1 $fy2 $fx2 $w2y1] \
    "west pocket" [list $cx1 $cy1 $fx1 $fy2] \
    "east pocket" [list $fx2 $cy1 $cx2 $fy2] \
    "mouth of the channel between the rows, west" [list $cx1 $w2y2 [expr {$w2x1 + 6}] $w0y1] \
    "mouth of the channel between the rows, east" [list [expr {$e3x2 - 6}] $w2y2 $cx2 $w0y1] \
    "channel between the engine rows" [list $cx1 $w2y2 $cx2 $w0y1] \
    "vertical channel" [list $w2x2 $w2y1 $e3x1 $cy2] \
    "west strip" [list $cx1 $w2y1 $w2x1 $cy2] \
    "east strip" [list $e3x2 $e3y1 $cx2 $cy2] \
    "north margin" [list $cx1 $w0y2 $cx2 $cy2] \
    "over the partitions and elsewhere" [list 0 0 1e9 1e9]]

set counts [dict create]
set tracks [dict create]
set total 0
if {[file exists $report]} {
    set text [read [open $report]]
    # Each entry: the nets, the edge's capacity and usage as the router
    # counts them, its overflow in tracks (congestion) and its gcell
    foreach {all over x1 y1 x2 y2} [regexp -all -inline \
            {congestion:(\d+)[^\n]*\n[^\n]*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
        set x [expr {($x1 + $x2) / 2}]
        set y [expr {($y1 + $y2) / 2}]
        foreach {name area} $areas {
            lassign $area ax1 ay1 ax2 ay2
            if {$x >= $ax1 && $x <= $ax2 && $y >= $ay1 && $y <= $ay2} {
                dict incr counts $name
                dict incr tracks $name $over
                break
            }
        }
        incr total
    }
}
puts "First global routes of 4_cts, without rip-up: $total gcell edges over the derated capacity ($report)"
puts [format "%-48s %6s %7s" area edges tracks]
foreach {name area} $areas {
    if {[dict exists $counts $name]} {
        puts [format "%-48s %6d %7d" $name [dict get $counts $name] [dict get $tracks $name]]
    }
}
