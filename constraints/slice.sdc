# Convolver slice constraints (ps, fF)
#
# Synthesis and the layout flow read this file as it stands, and build for
# the 1.1 GHz grade (909 ps). The mode files set clock_period (1000 ps for
# the specification's grade, 909 ps for the 1.1 GHz grade) and
# scan_enable, then source it.

if {![info exists clock_period]} {
    set clock_period 909
}

# Clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Mode
if {[info exists scan_enable]} {
    # scan_en selects the mode: 0 for functional operation, 1 for shift.
    # Without it (the layout flow) scan_en stays free, so the shift paths
    # between the top's scan flops get hold repair as well.
    set_case_analysis $scan_enable [get_ports scan_en]
} else {
    # The layout flow leaves scan_en free. Its paths get ten cycles, as in
    # shift mode, because each partition's view already spends about one
    # functional cycle on its own buffer tree for scan_en.
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# On-chip variation
set late_derate 1.05
if {[info exists ::env(SYNTH_NAME)]} {
    # Synthesis builds against a late derate of 1.30, layout's 1.05 and a
    # margin. It does not see the wires around the partitions, and without
    # the margin the slot sums and accumulators came out as ripple adders
    # that missed the clock once placed.
    set late_derate 1.30
}
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late $late_derate -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Front end (west)
set front_end_inputs [get_ports {s_axis_in0_tdata[*] s_axis_in0_tvalid s_axis_in0_tuser s_axis_in0_tlast \
    s_axis_in1_tdata[*] s_axis_in1_tvalid}]
set front_end_ready [get_ports {s_axis_in0_tready s_axis_in1_tready}]
set_input_delay {*}$outside -max 400 $front_end_inputs
set_input_delay {*}$outside -min 400 $front_end_inputs
set_output_delay {*}$outside -max 500 $front_end_ready
set_output_delay {*}$outside -min 0 $front_end_ready

# Converter interface (east)
set converter_outputs [get_ports {m_axis_out0_tdata[*] m_axis_out0_tvalid m_axis_out1_tdata[*] m_axis_out1_tvalid}]
set_output_delay {*}$outside -max 500 $converter_outputs
set_output_delay {*}$outside -min 0 $converter_outputs

# Scan (north)
set scan_max [expr {0.3 * $clock_period}]
set_input_delay {*}$outside -max $scan_max [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Reset (north)
# rst_n is asynchronous. It clears the two synchronizer flops at once and
# lowers both tready outputs in the same cycle, so it has no input delay
# and is held to a bound of one functional cycle from the pin instead:
# the mode's clock period, or in shift mode the functional period that
# the shift mode file names.
if {![info exists functional_period]} {
    set functional_period $clock_period
}
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $functional_period
# The synchronizer releases the reset on a clock edge of its own, so
# there is no hold relation between the pin and any register.
set_false_path -hold -from [get_ports rst_n]
