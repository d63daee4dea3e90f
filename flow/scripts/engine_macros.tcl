# Engine macros

source [file join [file dirname [info script]] block_placement.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Macros stand on the site grid in x and on the M4 tracks of their pins in
# y, rounded so that they stay inside the core
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set track [[[ord::get_db_tech] findLayer M4] getPitch]

# History banks in a row along the north edge, in pairs whose pin edges (the
# left edge in R0) face a shared access channel, so the west bank is mirrored
set banks [instances_of fakeregfile_128x64 8]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set channel [expr {round($::env(BANK_CHANNEL) * $dbu)}]
set pair_width [expr {2 * $bank_width + $channel}]
set space [expr {([$core dx] - 4 * $pair_width) / 5}]
set row_y [snap [expr {[$core yMax] - $bank_height}] 0 $track floor]

for {set pair 0} {$pair < 4} {incr pair} {
    set pair_x [expr {[$core xMin] + $space + $pair * ($pair_width + $space)}]
    place_block [lindex $banks [expr {2 * $pair}]] [snap $pair_x 0 $site ceil] $row_y MY
    place_block [lindex $banks [expr {2 * $pair + 1}]] \
        [snap [expr {$pair_x + $bank_width + $channel}] 0 $site ceil] $row_y R0
}

# Coefficient RAM on the west edge under the row, its pins facing the datapath
set ram [lindex [instances_of fakeram7_128x64 1] 0]
set ram_gap [expr {round($::env(MACRO_GAP) * $dbu)}]
set ram_y [expr {[$core yMax] - $bank_height - $ram_gap - [[$ram getMaster] getHeight]}]
place_block $ram [snap [$core xMin] 0 $site ceil] [snap $ram_y 0 $track floor] MY

# A bank's M4 pins lie 24 nm from its own M4 supply stripes, so a via that
# lands on a pin from M5 breaks their spacing. M5 is blocked over the pins,
# inside the bank's edge, and the router reaches them along M4 from the channel.
set m5 [[ord::get_db_tech] findLayer M5]
set reach [expr {round(0.036 * $dbu)}]
foreach bank $banks {
    set box [$bank getBBox]
    if {[$bank getOrient] eq "MY"} {
        set strip [list [expr {[$box xMax] - $reach}] [$box xMax]]
    } else {
        set strip [list [$box xMin] [expr {[$box xMin] + $reach}]]
    }
    odb::dbObstruction_create $block $m5 [lindex $strip 0] [$box yMin] [lindex $strip 1] [$box yMax]
}
