# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# Rails, and M5 straps that are the block's supply pins
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing $::env(SUPPLY_STRAP_SPACING) -pitch $::env(SUPPLY_STRAP_PITCH) -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The straps run on over the SRAMs and drop onto their M4 supply pins. A
# macro turned a quarter (TURNED_MACROS) has its stripes along the straps
# and gets a grid of its own after pdngen (turned_macro_grid.tcl).
set plain_macros {}
foreach macro $::env(MACROS) {
    if {![info exists ::env(TURNED_MACROS)] || $macro ni $::env(TURNED_MACROS)} {
        lappend plain_macros $macro
    }
}
# The grid's halo stays inside the rows' keep-out round the macros
set halo [tcl::mathfunc::min 1.0 $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name macros -macro -cells $plain_macros -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers {M4 M5}
