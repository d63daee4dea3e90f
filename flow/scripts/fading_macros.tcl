# Fading macros

source [file join [file dirname [info script]] block_placement.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]

# Macros stand on the site grid in x and on the M4 tracks of their pins in
# y, rounded so that they stay inside the core
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set track [[[ord::get_db_tech] findLayer M4] getPitch]

# Sine table on the east and south edges, its pins (the left edge in R0) facing west
set sine [lindex [instances_of fakeram7_256x32 1] 0]
set sine_x [expr {[$core xMax] - [[$sine getMaster] getWidth]}]
place_block $sine [snap $sine_x 0 $site floor] [snap [$core yMin] 0 $track ceil] R0

# Filter state RAM in the south-west corner, mirrored so that its pins face east
set state [lindex [instances_of fakeram7_128x64 1] 0]
place_block $state [snap [$core xMin] 0 $site ceil] [snap [$core yMin] 0 $track ceil] MY
