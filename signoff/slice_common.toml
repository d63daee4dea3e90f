# Slice (top level): the parts that every configuration of the slice
# shares, whatever its grade or layout: the port budgets beside the
# specification's, the SRAMs' models, the reset crossings, the scan ports
# and the outline goal. The modes stand in each configuration, functional
# mode first, since sign-off's power check runs the workload at the first
# mode's period.

# Port budgets beside the specification's: the front end and the converter
# in shift mode as in functional mode, scan ports at 30% of the period
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.4, 0.4]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SRAMs inside the partitions
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is an outside pin, asserted at any time and released through the two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "the synchronizer's flops are no scan flops, so shifting leaves the reset path as in functional mode"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops become scan flops after the floorplan and are stitched into chains 0 to 3 after the first placement"

# Release 1.3's compact outline, beside the specification's outline goal:
# at most 66,500 um2 (7% under release 1.2's 71,689 um2)
[[goal]]
figure = "die_area_um2"
max = 66500
