# Partition placement and logic regions of the slice

source [file join [file dirname [info script]] block_placement.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel [expr {round($::env(CHANNEL_WIDTH) * $dbu)}]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]

# A partition's pins lie on the M4 and M5 tracks of its own origin, and
# the top's tracks have the same offset from the die's origin. A
# partition's origin is therefore snapped to a whole number of pitches,
# and along a mirrored axis to 2 * offset - size plus whole pitches.
set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set offset [expr {round(0.012 * $dbu)}]

proc partition {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no partition $name"
    }
    return $inst
}

set engines [lmap index {0 1 2 3} { partition u_engine_$index }]
set fading [partition u_fading]
set engine_width [[[lindex $engines 0] getMaster] getWidth]
set engine_height [[[lindex $engines 0] getMaster] getHeight]
set fading_width [[$fading getMaster] getWidth]
set fading_height [[$fading getMaster] getHeight]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]

# Fading partition, centred on the clock entry at the middle of the south edge
set fading_x [snap [expr {$middle - $fading_width / 2}] 0 $pitch round]
set fading_y [snap [expr {[$core yMin] + round($::env(FADING_OFFSET) * $dbu)}] 0 $pitch ceil]
place_block $fading $fading_x $fading_y R0

# Engine columns either side of a channel over the clock entry. Every
# snap moves a partition towards its neighbour, so no channel grows.
set west_x [snap [expr {$middle - $channel / 2 - $engine_width}] 0 $pitch ceil]
set east_x [snap [expr {$middle + $channel / 2}] 0 $pitch floor]

# South row mirrored (MX), so its clock and gain pins face the channel
# between the rows like the north row's
set south_base [expr {2 * $offset - $engine_height}]
set south_y [snap [expr {$fading_y + $fading_height + $channel}] $south_base $pitch floor]
set north_y [snap [expr {$south_y + $engine_height + $channel}] 0 $pitch floor]
place_block [lindex $engines 0] $west_x $north_y R0
place_block [lindex $engines 1] $east_x $north_y R0
place_block [lindex $engines 2] $west_x $south_y MX
place_block [lindex $engines 3] $east_x $south_y MX

if {$west_x < [$core xMin] || $east_x + $engine_width > [$core xMax] || $north_y + $engine_height > [$core yMax]} {
    error "the partitions do not fit the core"
}
puts [format "Channels: %.3f um between the columns, %.3f and %.3f um between the rows" \
    [expr {($east_x - $west_x - $engine_width) / double($dbu)}] \
    [expr {($north_y - $south_y - $engine_height) / double($dbu)}] \
    [expr {($south_y - $fading_y - $fading_height) / double($dbu)}]]

# Tap gates
#
# Each partition's clock gate stands in the row beside the partition's
# clock pin, in the channel that the H-tree's bar or trunk runs along. The
# gate is found as the driver of the pin's net. Rows are cut round the
# partitions later, so the gate's row is taken clear of the halo.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach partition [concat $engines [list $fading]] {
    set clock_pin [$partition findITerm clk]
    set gate [[[$clock_pin getNet] getFirstOutput] getInst]
    set pin_box [$clock_pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set gate_width [[$gate getMaster] getWidth]
    set gate_height [[$gate getMaster] getHeight]
    set partition_box [$partition getBBox]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] > $pin_x - $gate_width || [$box xMax] < $pin_x + $gate_width} continue
        if {[$box yMin] < [$partition_box yMax] + $halo && [$box yMax] > [$partition_box yMin] - $halo} continue
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    set row_box [$best getBBox]
    set gate_x [expr {[$row_box xMin] + $site_width * round(($pin_x - $gate_width / 2 - [$row_box xMin]) / double($site_width))}]
    $gate setOrient [$best getOrient]
    $gate setLocation $gate_x [$row_box yMin]
    $gate setPlacementStatus FIRM
    puts [format "Tap gate %s at (%.3f %.3f) for %s" [$gate getName] \
        [expr {$gate_x / double($dbu)}] [expr {[$row_box yMin] / double($dbu)}] [$partition getName]]
}

# Logic regions
#
# The ingress registers go to the pocket left of the fading partition, the
# crossbar and output registers to the pocket right of it, and each also
# to its strip beside the engines where the strip is wider than its lane.
# Synthesis flattens the top but keeps each register's module path in its
# name, which finds them.
#
# The placer keeps every cell outside a region's group out of the region.
# The gates ahead of the registers therefore join them, back to the
# previous register, port or partition pin, and each strip keeps a lane of
# STRIP_LANE um along its inner edge outside the region for the clock, port
# and repair buffers.
set lane [expr {round($::env(STRIP_LANE) * $dbu)}]
set west_strip [list [$core xMin] [$core yMin] [expr {$west_x - $halo - $lane}] [$core yMax]]
set west_pocket [list [$core xMin] [$core yMin] [expr {$fading_x - $halo}] [expr {$south_y - $halo}]]
set east_strip [list [expr {$east_x + $engine_width + $halo + $lane}] [$core yMin] [$core xMax] [$core yMax]]
set east_pocket [list [expr {$fading_x + $fading_width + $halo}] [$core yMin] [$core xMax] [expr {$south_y - $halo}]]
set ingress_boxes [list $west_pocket]
set crossbar_boxes [list $east_pocket]
if {[lindex $west_strip 2] - [lindex $west_strip 0] > $dbu} {
    lappend ingress_boxes $west_strip
}
if {[lindex $east_strip 2] - [lindex $east_strip 0] > $dbu} {
    lappend crossbar_boxes $east_strip
}
set regions [dict create \
    ingress [concat [list {u_ingress.* u_config.*}] $ingress_boxes] \
    crossbar [concat [list {u_crossbar.* u_output_0.* u_output_1.*}] $crossbar_boxes]]

dict for {name entry} $regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box [lrange $entry 1 end] {
        odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set inst_name [$inst getName]
        foreach pattern [lindex $entry 0] {
            if {[string match $pattern $inst_name]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }

    # Gates back to the previous register, port or partition pin
    set gates 0
    set front [$group getInsts]
    set seen [dict create]
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} continue
                set source [$driver getInst]
                if {[dict exists $seen [$source getName]]} continue
                dict set seen [$source getName] 1
                set master [$source getMaster]
                if {[$master isBlock] || [$master isSequential] || [$source getGroup] ne "NULL"
                    || [$source getPlacementStatus] eq "FIRM"} continue
                $group addInst $source
                incr gates
                lappend next $source
            }
        }
        set front $next
    }
    puts "Region $name: $count registers, $gates gates, in [llength [lrange $entry 1 end]] boxes"
}
