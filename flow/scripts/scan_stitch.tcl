# Scan chains of a partition, stitched by location after the first global placement

source [file join [file dirname [info script]] scan_chains.tcl]

set flops [scan_flops $::env(SCAN_CHAINS) $::env(SCAN_CHAIN_MAX)]

# Bands of nearly equal count from south to north, each chained from west
# (scan_in) to east (scan_out)
set chains [lmap band [scan_groups $flops $::env(SCAN_CHAINS) 2] {
    lsort -integer -index 1 $band
}]

connect_scan_chains $chains $::env(REPORTS_DIR)/scan_chains.txt
