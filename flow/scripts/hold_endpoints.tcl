# Hold slack of every endpoint at the fast corner, as the flow reads a
# stage (HOLD_ENDPOINT_STAGE), for comparison with sign-off's hold at FF
#
# Parasitics (HOLD_ENDPOINT_PARASITICS): "stage" takes what the flow's own
# repair saw at that stage (placement estimates before routing, global
# routes at 5_1_grt, the final report's extraction once routed); a file
# name reads that SPEF instead, such as sign-off's extraction of the same
# layout. The listing goes to HOLD_ENDPOINT_LIST: slack (ps), endpoint,
# startpoint, the capture clock's arrival at the endpoint's register or
# macro pin (ps).

source $::env(SCRIPTS_DIR)/load.tcl
set stage_name $::env(HOLD_ENDPOINT_STAGE)
lassign [find_sdc_file $stage_name.odb] stage sdc_file
load_design $stage_name.odb [file tail $sdc_file]

# The level's constraints behind the built tree, as the flow's repair
# reads them after the tree
set ::clock_tree_built 1
source $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

set source $::env(HOLD_ENDPOINT_PARASITICS)
if {$source ne "stage"} {
    if {![file exists $source]} {
        error "hold endpoints: no parasitics file $source"
    }
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $source
    }
} elseif {$stage < 5} {
    estimate_parasitics -placement
} elseif {[string match 5_1* $stage_name]} {
    global_route
    estimate_parasitics -global_routing
} else {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/$stage_name.spef
    }
}

set corner fast
set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 -endpoint_path_count 1]
set listing [open $::env(HOLD_ENDPOINT_LIST) w]
puts $listing "# hold at $corner of $stage_name, parasitics: $source, corners loaded: $::env(CORNERS)"
foreach path $paths {
    set end [get_property $path endpoint]
    set capture [get_property $path endpoint_clock_pin]
    set arrival ""
    if {$capture ne ""} {
        with_output_to_variable report [list report_arrival -scene $corner -digits 3 $capture]
        regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> arrival
    }
    puts $listing [format "%.2f %s %s %s" [get_property $path slack] [get_full_name $end] \
        [get_full_name [get_property $path startpoint]] $arrival]
}
close $listing
puts "Hold endpoints: [llength $paths] written to $::env(HOLD_ENDPOINT_LIST)"
