# Mean clock arrival of a partition's registers behind its clock pin, at
# the one corner that the session loads (CORNERS), from the partition's
# own layout and parasitics (ABSTRACT_SOURCE), with an ideal edge of no
# slew at the pin. The top's balance counts a partition's registers at
# this mean rather than at the middle of its view's shortest and longest
# clock path, which on release 1.4's first layout put the partitions'
# registers 9.5 ps late (runs record Speed grade).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ABSTRACT_SOURCE).odb $::env(ABSTRACT_SOURCE).sdc
set corner [lindex $::env(CORNERS) 0]
# A routed stage's extracted parasitics; a placed stage (CI's early views)
# has none, and is timed on the placement's estimate, as its views are
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
if {[file exists $spef]} {
    read_spef $spef
} elseif {[string match {[56]_*} $::env(ABSTRACT_SOURCE)]} {
    error "partition insertion: no parasitics $spef for the routed stage $::env(ABSTRACT_SOURCE)"
} else {
    estimate_parasitics -placement
    puts "Partition insertion: no extracted parasitics at $::env(ABSTRACT_SOURCE), placement estimate"
}
set_propagated_clock [all_clocks]
set_input_transition 0 [get_ports clk]

# Every register but the spare flops, whose clock pin is tied, must have
# a rising clock
set arrivals {}
set spare_flops 0
foreach pin [all_registers -clock_pins] {
    if {[regexp {(^|/)spare_[0-9]+_flop_[0-9]+/CLK$} [get_full_name $pin]]} {
        incr spare_flops
        continue
    }
    with_output_to_variable report [list report_arrival -digits 3 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
        lappend arrivals [expr {($early + $late) / 2.0}]
    } else {
        error "partition insertion: no rising clock at [get_full_name $pin]"
    }
}
puts "Partition insertion: $spare_flops spare flops left out (clock pin tied)"
if {![llength $arrivals]} {
    error "partition insertion: no register with a rising clock"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
set file [open $::env(INSERTION_FILE) w]
puts $file [format "%s %.3f %d" $corner $mean [llength $arrivals]]
close $file
puts [format "Partition insertion at %s: %.1f ps, mean of %d registers" $corner $mean [llength $arrivals]]
