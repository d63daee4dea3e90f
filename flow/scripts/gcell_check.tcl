# The global router's gcell grid must be the one that the macro placement
# assumed (ROUTER_GCELL, from the origin), else the banks' pin edges no
# longer stand on gcell boundaries
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(ROUTER_GCELL) * $dbu)}]
set grid [$block getGCellGrid]
foreach axis {X Y} {
    set lines [$grid getGrid$axis]
    if {[llength $lines] < 2} {
        error "gcell grid: no $axis lines"
    }
    if {[lindex $lines 0] != 0 || [lindex $lines 1] - [lindex $lines 0] != $pitch} {
        error "gcell grid: $axis lines start [lrange $lines 0 1], not 0 $pitch"
    }
}
puts "gcell grid: $pitch dbu from the origin, as the macro placement assumed"
