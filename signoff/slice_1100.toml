# Slice (top level): implementation, 1.1 GHz grade (909 ps in functional
# mode) on the same layout as the 1.0 GHz grade's configuration
include = ["signoff/slice.limits.toml", "signoff/slice_bumps.toml"]
design = "designs/slice.json"

[files]
synth = "build/synth/slice/slice.v"
def = "build/slice/final.def"
gds = "build/slice/final.gds"

[vars]
views = "build/slice/views"

[[mode]]
name = "func"
sdc = ["constraints/slice_func_1100.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_shift.sdc"]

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

# Partitions, hardened: the levels check and the partitions' power read this
# grade's runs of the partitions, never the other grade's
[[macro]]
name = "tap_engine"
lef = "$views/tap_engine.lef"
gds = "build/engine/results/asap7/engine/base/6_final.gds"
report = "build/signoff/engine_1100/report.json"
lib = { slow = "$views/tap_engine_slow.lib", typical = "$views/tap_engine_typical.lib", fast = "$views/tap_engine_fast.lib" }

[[macro]]
name = "fading_generator"
lef = "$views/fading_generator.lef"
gds = "build/fading/results/asap7/fading/base/6_final.gds"
report = "build/signoff/fading_1100/report.json"
lib = { slow = "$views/fading_generator_slow.lib", typical = "$views/fading_generator_typical.lib", fast = "$views/fading_generator_fast.lib" }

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

# The grade: 909 ps, and the workload's power at that period (the design
# file keeps the 1.0 ns clock of the specification's grade; the bench reads
# the first period it is given)
[[goal]]
figure = "period_ns"
max = 0.909

[power]
workload = "test=workload +period_ns=0.909"
