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

# The straps run on over the SRAMs and drop onto their M4 supply pins
define_pdn_grid -name macros -macro -cells $::env(MACROS) -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
