# Scan chains of the top's own flops, stitched by location

source [file join [file dirname [info script]] scan_chains.tcl]

# The reset synchronizer's flops are no scan flops and stay off the chains
set flops [scan_flops $::env(SCAN_CHAINS) $::env(SCAN_CHAIN_MAX)]

# Columns of nearly equal count from west to east. Chain k runs south
# along the west half of column k and back north along its east half, so
# that it starts and ends near its ports on the north edge.
set chains [lmap column [scan_groups $flops $::env(SCAN_CHAINS) 1] {
    set half [expr {[llength $column] / 2}]
    concat [lsort -integer -decreasing -index 2 [lrange $column 0 [expr {$half - 1}]]] \
        [lsort -integer -index 2 [lrange $column $half end]]
}]

connect_scan_chains $chains $::env(REPORTS_DIR)/scan_chains.txt

eliminate_dead_logic
