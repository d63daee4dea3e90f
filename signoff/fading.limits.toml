# Fading partition: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 18,000 cells
cells = 36000

[limits]
# The slice's 3% static drop is shared out: 0.6% in each partition, 2.4% at the top
# (re-shared from the partitions' own drops, 0.43% engine and 0.24% fading)
ir_drop_pct = 0.6

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Each SRAM counts 1.5 mW for the drop analysis
[power]
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeram7_256x32 = 1.5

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

# Outline at the 54% utilization, fixed at RTL freeze (107.568 x 52.38 um),
# with 0.5% for snapping the outline to rows and tracks
[[goal]]
figure = "die_area_um2"
max = 5665
