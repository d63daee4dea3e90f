# Convolver slice, top level: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 9,000 cells of the top's own logic
cells = 18000

[limits]
# The slice's 3% static drop is shared out: 2.4% at the top, 0.6% in each partition
# (re-shared from the partitions' own drops, 0.43% engine and 0.24% fading)
ir_drop_pct = 2.4

# M8 and M9 carry power only
[routing]
top_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Front end, west edge (tready is held to the output delay too)
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.4, 0.4]
output_ns = [0.0, 0.5]

# Converter interface, east edge
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 0.5]

# One sample per four cycles, from the sustained workload
[[goal]]
figure = "bench_cycles_per_sample"
max = 4.0

# Zero-delay tap, input beat to output beat
[[goal]]
figure = "bench_max_latency_cycles"
max = 24

# The latency is fixed: every run measures the same
[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Outline from the partitions' outlines and channels of at most 12 um,
# fixed at RTL freeze (241.596 x 296.73 um), with 0.5% for snapping
[[goal]]
figure = "die_area_um2"
max = 72050
