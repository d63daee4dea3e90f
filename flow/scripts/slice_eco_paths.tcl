# Setup and hold of the paths through the engines' hold nets, at both
# corners, on the released or the ECO'd database

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PATHS_DB).odb $::env(PATHS_DB).sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(PATHS_SPEF)
}

set out [open $::env(PATHS_REPORT) w]
puts $out "$::env(PATHS_DB): paths through [join $::env(PATHS_NETS) {, }]"
foreach net $::env(PATHS_NETS) {
    foreach corner {slow fast} {
        foreach {check kind} {max setup min hold} {
            set path [lindex [find_timing_paths -path_delay $check -corner $corner -through [get_nets $net]] 0]
            if {$path == ""} {
                error "no $kind path through $net at the $corner corner"
            }
            puts $out [format "%-22s %-5s %-6s %8.1f ps  %s -> %s" $net $corner $kind \
                [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}
close $out
