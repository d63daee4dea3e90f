# Rows, keep-outs and tap cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# A piece of row under TAP_ROW_MIN um takes no tap, so it goes: no cell may
# sit there out of a tap's reach.
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $::env(TAP_ROW_MIN) * $dbu} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "Rows under $::env(TAP_ROW_MIN) um removed: $removed"

# Taps every 25 um keep every cell, row ends too, inside the kit's 30 um tap
# rule. The rows are cut already; the tap command's own cut, with a keep-out
# of its own, would take rows that pass close over a macro.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x 0 -halo_width_y 0
