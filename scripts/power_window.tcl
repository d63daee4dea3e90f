# Power of the whole slice in each activity window (POWER_RUNS: NAME VCD ...)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach netlist $::env(POWER_NETLISTS) {
    read_verilog $netlist
}
link_design -hier convolver_slice

# A clock with no source pin, at the bench's period (POWER_PERIOD_NS). A
# real one would make the timer take every clock pin as toggling at its
# period, so stopped clocks would still count.
create_clock -name activity -period [expr {1000.0 * $::env(POWER_PERIOD_NS)}]

# Parasitics of each level, at its instances (POWER_SPEFS: INSTANCE FILE ..., top for the slice)
foreach {instance spef} $::env(POWER_SPEFS) {
    if {$instance eq "top"} {
        read_spef $spef
    } else {
        read_spef -path $instance $spef
    }
}

foreach {name vcd} $::env(POWER_RUNS) {
    read_vcd -nets -scope slice_power_tb/bench/dut $vcd
    report_activity_annotation -report_unannotated > $::env(POWER_REPORTS)/$name.annotation
    report_power > $::env(POWER_REPORTS)/$name.rpt
}
