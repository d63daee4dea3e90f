# Flat timing slack of each link between the partitions and the top, in
# functional mode at SS and FF, for the port budget document

set corners {slow fast}

define_corners {*}$corners
foreach corner $corners {
    foreach library $::env(FLAT_LIBS_$corner) {
        read_liberty -corner $corner $library
    }
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# One extraction of each level serves both corners, as in the flat run
foreach {instance spef} $::env(FLAT_PARASITICS) {
    set path [expr {$instance eq "." ? {} : [list -path $instance]}]
    read_spef {*}$path $spef
}

set ::clock_tree_built 1
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fake*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fake*]

# Links by the partition pins they cross
set links {
    feed            "top to engines"    {u_engine_*/feed_*}
    configuration   "top to engines"    {u_engine_*/cfg_*}
    "gain points"   "top to engines"    {u_engine_*/gain_*}
    results         "engines to top"    {u_engine_*/result_*}
    "frame marks"   "top to fading"     {u_fading/frame_*}
    configuration   "top to fading"     {u_fading/cfg_*}
    "gain points"   "fading to top"     {u_fading/gain_*}
    reset           "top to partitions" {u_engine_*/rst_n u_fading/rst_n}
}

proc worst {pins side corner} {
    set paths [find_timing_paths -through $pins -path_delay $side -scenes $corner -group_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

set report [open $::env(LINK_REPORT) w]
set title [format "%-14s %-18s %6s %9s %9s %9s %9s" link direction pins "setup SS" "setup FF" "hold SS" "hold FF"]
puts $report $title
puts $title
foreach {link direction patterns} $links {
    set pins [get_pins $patterns]
    set row [format "%-14s %-18s %6d" $link $direction [llength $pins]]
    foreach side {max min} {
        foreach corner $corners {
            set slack [worst $pins $side $corner]
            if {$slack eq ""} {
                error "link slack: no $side path through $patterns at $corner"
            }
            append row [format " %9.1f" $slack]
        }
    }
    puts $report $row
    puts $row
}
close $report
