# Engine macros

source [file join [file dirname [info script]] block_placement.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The coefficient RAM stands on the site grid in x, and every macro on the
# M4 tracks of its pins in y, rounded so that it stays inside the core
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set track [[[ord::get_db_tech] findLayer M4] getPitch]

# History banks in a row along the north edge, in pairs whose pin edges (the
# left edge in R0) face a shared access channel, so the west bank is mirrored.
# The pin edges stand on the global router's gcell grid (ROUTER_GCELL from the
# origin), and the channel is a whole number of gcells wide, so that no gcell
# at a channel's mouth lies partly under a bank: such a gcell keeps only part
# of its vertical tracks, and the nets that leave the channel crowd there.
set banks [instances_of fakeregfile_128x64 8]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set gcell [expr {round($::env(ROUTER_GCELL) * $dbu)}]
set channel [expr {round($::env(BANK_CHANNEL) * $dbu)}]
if {$channel % $gcell != 0} {
    error "BANK_CHANNEL $::env(BANK_CHANNEL) is not a whole number of gcells of $::env(ROUTER_GCELL)"
}
set pair_width [expr {2 * $bank_width + $channel}]
set space [expr {([$core dx] - 4 * $pair_width) / 5}]
set pair_pitch [snap [expr {$pair_width + $space}] 0 $gcell floor]
set margin [expr {([$core dx] - 3 * $pair_pitch - $pair_width) / 2}]
set first_edge [snap [expr {[$core xMin] + $margin + $bank_width}] 0 $gcell round]
set row_y [snap [expr {[$core yMax] - $bank_height}] 0 $track floor]

for {set pair 0} {$pair < 4} {incr pair} {
    set pin_edge [expr {$first_edge + $pair * $pair_pitch}]
    set west_x [expr {$pin_edge - $bank_width}]
    set east_x [expr {$pin_edge + $channel}]
    if {$west_x < [$core xMin] || $east_x + $bank_width > [$core xMax]} {
        error "bank pair $pair does not fit in the core on the gcell grid"
    }
    place_block [lindex $banks [expr {2 * $pair}]] $west_x $row_y MY
    place_block [lindex $banks [expr {2 * $pair + 1}]] $east_x $row_y R0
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
