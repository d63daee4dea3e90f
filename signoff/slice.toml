# Slice (top level): implementation
include = "signoff/slice.limits.toml"
design = "designs/slice.json"

[files]
synth = "build/synth/slice/slice.v"
def = "build/slice/final.def"
gds = "build/slice/final.gds"

[vars]
views = "build/slice/views"

[[mode]]
name = "func"
sdc = ["constraints/slice_func.sdc"]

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

# Partitions, hardened
[[macro]]
name = "tap_engine"
lef = "$views/tap_engine.lef"
gds = "build/engine/results/asap7/engine/base/6_final.gds"
lib = { slow = "$views/tap_engine_slow.lib", typical = "$views/tap_engine_typical.lib", fast = "$views/tap_engine_fast.lib" }

[[macro]]
name = "fading_generator"
lef = "$views/fading_generator.lef"
gds = "build/fading/results/asap7/fading/base/6_final.gds"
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

# Supply bumps: a 30 um grid with VSS and VDD in alternate columns (VSS at
# x = 16.08 + 60 j, VDD at 46.08 + 60 j, rows at y = 13.365 + 30 i). Each
# bump is a 16 um pad over three M9 straps of its rail, 6.666 um apart, and
# joins each of them at three points 6 um apart.
[power]
sources.VDD = [
    ["M9", 39.211, 7.365], ["M9", 39.211, 13.365], ["M9", 39.211, 19.365],
    ["M9", 45.877, 7.365], ["M9", 45.877, 13.365], ["M9", 45.877, 19.365],
    ["M9", 52.543, 7.365], ["M9", 52.543, 13.365], ["M9", 52.543, 19.365],
    ["M9", 39.211, 37.365], ["M9", 39.211, 43.365], ["M9", 39.211, 49.365],
    ["M9", 45.877, 37.365], ["M9", 45.877, 43.365], ["M9", 45.877, 49.365],
    ["M9", 52.543, 37.365], ["M9", 52.543, 43.365], ["M9", 52.543, 49.365],
    ["M9", 39.211, 67.365], ["M9", 39.211, 73.365], ["M9", 39.211, 79.365],
    ["M9", 45.877, 67.365], ["M9", 45.877, 73.365], ["M9", 45.877, 79.365],
    ["M9", 52.543, 67.365], ["M9", 52.543, 73.365], ["M9", 52.543, 79.365],
    ["M9", 39.211, 97.365], ["M9", 39.211, 103.365], ["M9", 39.211, 109.365],
    ["M9", 45.877, 97.365], ["M9", 45.877, 103.365], ["M9", 45.877, 109.365],
    ["M9", 52.543, 97.365], ["M9", 52.543, 103.365], ["M9", 52.543, 109.365],
    ["M9", 39.211, 127.365], ["M9", 39.211, 133.365], ["M9", 39.211, 139.365],
    ["M9", 45.877, 127.365], ["M9", 45.877, 133.365], ["M9", 45.877, 139.365],
    ["M9", 52.543, 127.365], ["M9", 52.543, 133.365], ["M9", 52.543, 139.365],
    ["M9", 39.211, 157.365], ["M9", 39.211, 163.365], ["M9", 39.211, 169.365],
    ["M9", 45.877, 157.365], ["M9", 45.877, 163.365], ["M9", 45.877, 169.365],
    ["M9", 52.543, 157.365], ["M9", 52.543, 163.365], ["M9", 52.543, 169.365],
    ["M9", 39.211, 187.365], ["M9", 39.211, 193.365], ["M9", 39.211, 199.365],
    ["M9", 45.877, 187.365], ["M9", 45.877, 193.365], ["M9", 45.877, 199.365],
    ["M9", 52.543, 187.365], ["M9", 52.543, 193.365], ["M9", 52.543, 199.365],
    ["M9", 39.211, 217.365], ["M9", 39.211, 223.365], ["M9", 39.211, 229.365],
    ["M9", 45.877, 217.365], ["M9", 45.877, 223.365], ["M9", 45.877, 229.365],
    ["M9", 52.543, 217.365], ["M9", 52.543, 223.365], ["M9", 52.543, 229.365],
    ["M9", 39.211, 247.365], ["M9", 39.211, 253.365], ["M9", 39.211, 259.365],
    ["M9", 45.877, 247.365], ["M9", 45.877, 253.365], ["M9", 45.877, 259.365],
    ["M9", 52.543, 247.365], ["M9", 52.543, 253.365], ["M9", 52.543, 259.365],
    ["M9", 39.211, 277.365], ["M9", 39.211, 283.365], ["M9", 39.211, 289.365],
    ["M9", 45.877, 277.365], ["M9", 45.877, 283.365], ["M9", 45.877, 289.365],
    ["M9", 52.543, 277.365], ["M9", 52.543, 283.365], ["M9", 52.543, 289.365],
    ["M9", 99.205, 7.365], ["M9", 99.205, 13.365], ["M9", 99.205, 19.365],
    ["M9", 105.871, 7.365], ["M9", 105.871, 13.365], ["M9", 105.871, 19.365],
    ["M9", 112.537, 7.365], ["M9", 112.537, 13.365], ["M9", 112.537, 19.365],
    ["M9", 99.205, 37.365], ["M9", 99.205, 43.365], ["M9", 99.205, 49.365],
    ["M9", 105.871, 37.365], ["M9", 105.871, 43.365], ["M9", 105.871, 49.365],
    ["M9", 112.537, 37.365], ["M9", 112.537, 43.365], ["M9", 112.537, 49.365],
    ["M9", 99.205, 67.365], ["M9", 99.205, 73.365], ["M9", 99.205, 79.365],
    ["M9", 105.871, 67.365], ["M9", 105.871, 73.365], ["M9", 105.871, 79.365],
    ["M9", 112.537, 67.365], ["M9", 112.537, 73.365], ["M9", 112.537, 79.365],
    ["M9", 99.205, 97.365], ["M9", 99.205, 103.365], ["M9", 99.205, 109.365],
    ["M9", 105.871, 97.365], ["M9", 105.871, 103.365], ["M9", 105.871, 109.365],
    ["M9", 112.537, 97.365], ["M9", 112.537, 103.365], ["M9", 112.537, 109.365],
    ["M9", 99.205, 127.365], ["M9", 99.205, 133.365], ["M9", 99.205, 139.365],
    ["M9", 105.871, 127.365], ["M9", 105.871, 133.365], ["M9", 105.871, 139.365],
    ["M9", 112.537, 127.365], ["M9", 112.537, 133.365], ["M9", 112.537, 139.365],
    ["M9", 99.205, 157.365], ["M9", 99.205, 163.365], ["M9", 99.205, 169.365],
    ["M9", 105.871, 157.365], ["M9", 105.871, 163.365], ["M9", 105.871, 169.365],
    ["M9", 112.537, 157.365], ["M9", 112.537, 163.365], ["M9", 112.537, 169.365],
    ["M9", 99.205, 187.365], ["M9", 99.205, 193.365], ["M9", 99.205, 199.365],
    ["M9", 105.871, 187.365], ["M9", 105.871, 193.365], ["M9", 105.871, 199.365],
    ["M9", 112.537, 187.365], ["M9", 112.537, 193.365], ["M9", 112.537, 199.365],
    ["M9", 99.205, 217.365], ["M9", 99.205, 223.365], ["M9", 99.205, 229.365],
    ["M9", 105.871, 217.365], ["M9", 105.871, 223.365], ["M9", 105.871, 229.365],
    ["M9", 112.537, 217.365], ["M9", 112.537, 223.365], ["M9", 112.537, 229.365],
    ["M9", 99.205, 247.365], ["M9", 99.205, 253.365], ["M9", 99.205, 259.365],
    ["M9", 105.871, 247.365], ["M9", 105.871, 253.365], ["M9", 105.871, 259.365],
    ["M9", 112.537, 247.365], ["M9", 112.537, 253.365], ["M9", 112.537, 259.365],
    ["M9", 99.205, 277.365], ["M9", 99.205, 283.365], ["M9", 99.205, 289.365],
    ["M9", 105.871, 277.365], ["M9", 105.871, 283.365], ["M9", 105.871, 289.365],
    ["M9", 112.537, 277.365], ["M9", 112.537, 283.365], ["M9", 112.537, 289.365],
    ["M9", 159.199, 7.365], ["M9", 159.199, 13.365], ["M9", 159.199, 19.365],
    ["M9", 165.865, 7.365], ["M9", 165.865, 13.365], ["M9", 165.865, 19.365],
    ["M9", 172.531, 7.365], ["M9", 172.531, 13.365], ["M9", 172.531, 19.365],
    ["M9", 159.199, 37.365], ["M9", 159.199, 43.365], ["M9", 159.199, 49.365],
    ["M9", 165.865, 37.365], ["M9", 165.865, 43.365], ["M9", 165.865, 49.365],
    ["M9", 172.531, 37.365], ["M9", 172.531, 43.365], ["M9", 172.531, 49.365],
    ["M9", 159.199, 67.365], ["M9", 159.199, 73.365], ["M9", 159.199, 79.365],
    ["M9", 165.865, 67.365], ["M9", 165.865, 73.365], ["M9", 165.865, 79.365],
    ["M9", 172.531, 67.365], ["M9", 172.531, 73.365], ["M9", 172.531, 79.365],
    ["M9", 159.199, 97.365], ["M9", 159.199, 103.365], ["M9", 159.199, 109.365],
    ["M9", 165.865, 97.365], ["M9", 165.865, 103.365], ["M9", 165.865, 109.365],
    ["M9", 172.531, 97.365], ["M9", 172.531, 103.365], ["M9", 172.531, 109.365],
    ["M9", 159.199, 127.365], ["M9", 159.199, 133.365], ["M9", 159.199, 139.365],
    ["M9", 165.865, 127.365], ["M9", 165.865, 133.365], ["M9", 165.865, 139.365],
    ["M9", 172.531, 127.365], ["M9", 172.531, 133.365], ["M9", 172.531, 139.365],
    ["M9", 159.199, 157.365], ["M9", 159.199, 163.365], ["M9", 159.199, 169.365],
    ["M9", 165.865, 157.365], ["M9", 165.865, 163.365], ["M9", 165.865, 169.365],
    ["M9", 172.531, 157.365], ["M9", 172.531, 163.365], ["M9", 172.531, 169.365],
    ["M9", 159.199, 187.365], ["M9", 159.199, 193.365], ["M9", 159.199, 199.365],
    ["M9", 165.865, 187.365], ["M9", 165.865, 193.365], ["M9", 165.865, 199.365],
    ["M9", 172.531, 187.365], ["M9", 172.531, 193.365], ["M9", 172.531, 199.365],
    ["M9", 159.199, 217.365], ["M9", 159.199, 223.365], ["M9", 159.199, 229.365],
    ["M9", 165.865, 217.365], ["M9", 165.865, 223.365], ["M9", 165.865, 229.365],
    ["M9", 172.531, 217.365], ["M9", 172.531, 223.365], ["M9", 172.531, 229.365],
    ["M9", 159.199, 247.365], ["M9", 159.199, 253.365], ["M9", 159.199, 259.365],
    ["M9", 165.865, 247.365], ["M9", 165.865, 253.365], ["M9", 165.865, 259.365],
    ["M9", 172.531, 247.365], ["M9", 172.531, 253.365], ["M9", 172.531, 259.365],
    ["M9", 159.199, 277.365], ["M9", 159.199, 283.365], ["M9", 159.199, 289.365],
    ["M9", 165.865, 277.365], ["M9", 165.865, 283.365], ["M9", 165.865, 289.365],
    ["M9", 172.531, 277.365], ["M9", 172.531, 283.365], ["M9", 172.531, 289.365],
    ["M9", 219.193, 7.365], ["M9", 219.193, 13.365], ["M9", 219.193, 19.365],
    ["M9", 225.859, 7.365], ["M9", 225.859, 13.365], ["M9", 225.859, 19.365],
    ["M9", 232.525, 7.365], ["M9", 232.525, 13.365], ["M9", 232.525, 19.365],
    ["M9", 219.193, 37.365], ["M9", 219.193, 43.365], ["M9", 219.193, 49.365],
    ["M9", 225.859, 37.365], ["M9", 225.859, 43.365], ["M9", 225.859, 49.365],
    ["M9", 232.525, 37.365], ["M9", 232.525, 43.365], ["M9", 232.525, 49.365],
    ["M9", 219.193, 67.365], ["M9", 219.193, 73.365], ["M9", 219.193, 79.365],
    ["M9", 225.859, 67.365], ["M9", 225.859, 73.365], ["M9", 225.859, 79.365],
    ["M9", 232.525, 67.365], ["M9", 232.525, 73.365], ["M9", 232.525, 79.365],
    ["M9", 219.193, 97.365], ["M9", 219.193, 103.365], ["M9", 219.193, 109.365],
    ["M9", 225.859, 97.365], ["M9", 225.859, 103.365], ["M9", 225.859, 109.365],
    ["M9", 232.525, 97.365], ["M9", 232.525, 103.365], ["M9", 232.525, 109.365],
    ["M9", 219.193, 127.365], ["M9", 219.193, 133.365], ["M9", 219.193, 139.365],
    ["M9", 225.859, 127.365], ["M9", 225.859, 133.365], ["M9", 225.859, 139.365],
    ["M9", 232.525, 127.365], ["M9", 232.525, 133.365], ["M9", 232.525, 139.365],
    ["M9", 219.193, 157.365], ["M9", 219.193, 163.365], ["M9", 219.193, 169.365],
    ["M9", 225.859, 157.365], ["M9", 225.859, 163.365], ["M9", 225.859, 169.365],
    ["M9", 232.525, 157.365], ["M9", 232.525, 163.365], ["M9", 232.525, 169.365],
    ["M9", 219.193, 187.365], ["M9", 219.193, 193.365], ["M9", 219.193, 199.365],
    ["M9", 225.859, 187.365], ["M9", 225.859, 193.365], ["M9", 225.859, 199.365],
    ["M9", 232.525, 187.365], ["M9", 232.525, 193.365], ["M9", 232.525, 199.365],
    ["M9", 219.193, 217.365], ["M9", 219.193, 223.365], ["M9", 219.193, 229.365],
    ["M9", 225.859, 217.365], ["M9", 225.859, 223.365], ["M9", 225.859, 229.365],
    ["M9", 232.525, 217.365], ["M9", 232.525, 223.365], ["M9", 232.525, 229.365],
    ["M9", 219.193, 247.365], ["M9", 219.193, 253.365], ["M9", 219.193, 259.365],
    ["M9", 225.859, 247.365], ["M9", 225.859, 253.365], ["M9", 225.859, 259.365],
    ["M9", 232.525, 247.365], ["M9", 232.525, 253.365], ["M9", 232.525, 259.365],
    ["M9", 219.193, 277.365], ["M9", 219.193, 283.365], ["M9", 219.193, 289.365],
    ["M9", 225.859, 277.365], ["M9", 225.859, 283.365], ["M9", 225.859, 289.365],
    ["M9", 232.525, 277.365], ["M9", 232.525, 283.365], ["M9", 232.525, 289.365]
]
sources.VSS = [
    ["M9", 9.214, 7.365], ["M9", 9.214, 13.365], ["M9", 9.214, 19.365],
    ["M9", 15.88, 7.365], ["M9", 15.88, 13.365], ["M9", 15.88, 19.365],
    ["M9", 22.546, 7.365], ["M9", 22.546, 13.365], ["M9", 22.546, 19.365],
    ["M9", 9.214, 37.365], ["M9", 9.214, 43.365], ["M9", 9.214, 49.365],
    ["M9", 15.88, 37.365], ["M9", 15.88, 43.365], ["M9", 15.88, 49.365],
    ["M9", 22.546, 37.365], ["M9", 22.546, 43.365], ["M9", 22.546, 49.365],
    ["M9", 9.214, 67.365], ["M9", 9.214, 73.365], ["M9", 9.214, 79.365],
    ["M9", 15.88, 67.365], ["M9", 15.88, 73.365], ["M9", 15.88, 79.365],
    ["M9", 22.546, 67.365], ["M9", 22.546, 73.365], ["M9", 22.546, 79.365],
    ["M9", 9.214, 97.365], ["M9", 9.214, 103.365], ["M9", 9.214, 109.365],
    ["M9", 15.88, 97.365], ["M9", 15.88, 103.365], ["M9", 15.88, 109.365],
    ["M9", 22.546, 97.365], ["M9", 22.546, 103.365], ["M9", 22.546, 109.365],
    ["M9", 9.214, 127.365], ["M9", 9.214, 133.365], ["M9", 9.214, 139.365],
    ["M9", 15.88, 127.365], ["M9", 15.88, 133.365], ["M9", 15.88, 139.365],
    ["M9", 22.546, 127.365], ["M9", 22.546, 133.365], ["M9", 22.546, 139.365],
    ["M9", 9.214, 157.365], ["M9", 9.214, 163.365], ["M9", 9.214, 169.365],
    ["M9", 15.88, 157.365], ["M9", 15.88, 163.365], ["M9", 15.88, 169.365],
    ["M9", 22.546, 157.365], ["M9", 22.546, 163.365], ["M9", 22.546, 169.365],
    ["M9", 9.214, 187.365], ["M9", 9.214, 193.365], ["M9", 9.214, 199.365],
    ["M9", 15.88, 187.365], ["M9", 15.88, 193.365], ["M9", 15.88, 199.365],
    ["M9", 22.546, 187.365], ["M9", 22.546, 193.365], ["M9", 22.546, 199.365],
    ["M9", 9.214, 217.365], ["M9", 9.214, 223.365], ["M9", 9.214, 229.365],
    ["M9", 15.88, 217.365], ["M9", 15.88, 223.365], ["M9", 15.88, 229.365],
    ["M9", 22.546, 217.365], ["M9", 22.546, 223.365], ["M9", 22.546, 229.365],
    ["M9", 9.214, 247.365], ["M9", 9.214, 253.365], ["M9", 9.214, 259.365],
    ["M9", 15.88, 247.365], ["M9", 15.88, 253.365], ["M9", 15.88, 259.365],
    ["M9", 22.546, 247.365], ["M9", 22.546, 253.365], ["M9", 22.546, 259.365],
    ["M9", 9.214, 277.365], ["M9", 9.214, 283.365], ["M9", 9.214, 289.365],
    ["M9", 15.88, 277.365], ["M9", 15.88, 283.365], ["M9", 15.88, 289.365],
    ["M9", 22.546, 277.365], ["M9", 22.546, 283.365], ["M9", 22.546, 289.365],
    ["M9", 69.208, 7.365], ["M9", 69.208, 13.365], ["M9", 69.208, 19.365],
    ["M9", 75.874, 7.365], ["M9", 75.874, 13.365], ["M9", 75.874, 19.365],
    ["M9", 82.54, 7.365], ["M9", 82.54, 13.365], ["M9", 82.54, 19.365],
    ["M9", 69.208, 37.365], ["M9", 69.208, 43.365], ["M9", 69.208, 49.365],
    ["M9", 75.874, 37.365], ["M9", 75.874, 43.365], ["M9", 75.874, 49.365],
    ["M9", 82.54, 37.365], ["M9", 82.54, 43.365], ["M9", 82.54, 49.365],
    ["M9", 69.208, 67.365], ["M9", 69.208, 73.365], ["M9", 69.208, 79.365],
    ["M9", 75.874, 67.365], ["M9", 75.874, 73.365], ["M9", 75.874, 79.365],
    ["M9", 82.54, 67.365], ["M9", 82.54, 73.365], ["M9", 82.54, 79.365],
    ["M9", 69.208, 97.365], ["M9", 69.208, 103.365], ["M9", 69.208, 109.365],
    ["M9", 75.874, 97.365], ["M9", 75.874, 103.365], ["M9", 75.874, 109.365],
    ["M9", 82.54, 97.365], ["M9", 82.54, 103.365], ["M9", 82.54, 109.365],
    ["M9", 69.208, 127.365], ["M9", 69.208, 133.365], ["M9", 69.208, 139.365],
    ["M9", 75.874, 127.365], ["M9", 75.874, 133.365], ["M9", 75.874, 139.365],
    ["M9", 82.54, 127.365], ["M9", 82.54, 133.365], ["M9", 82.54, 139.365],
    ["M9", 69.208, 157.365], ["M9", 69.208, 163.365], ["M9", 69.208, 169.365],
    ["M9", 75.874, 157.365], ["M9", 75.874, 163.365], ["M9", 75.874, 169.365],
    ["M9", 82.54, 157.365], ["M9", 82.54, 163.365], ["M9", 82.54, 169.365],
    ["M9", 69.208, 187.365], ["M9", 69.208, 193.365], ["M9", 69.208, 199.365],
    ["M9", 75.874, 187.365], ["M9", 75.874, 193.365], ["M9", 75.874, 199.365],
    ["M9", 82.54, 187.365], ["M9", 82.54, 193.365], ["M9", 82.54, 199.365],
    ["M9", 69.208, 217.365], ["M9", 69.208, 223.365], ["M9", 69.208, 229.365],
    ["M9", 75.874, 217.365], ["M9", 75.874, 223.365], ["M9", 75.874, 229.365],
    ["M9", 82.54, 217.365], ["M9", 82.54, 223.365], ["M9", 82.54, 229.365],
    ["M9", 69.208, 247.365], ["M9", 69.208, 253.365], ["M9", 69.208, 259.365],
    ["M9", 75.874, 247.365], ["M9", 75.874, 253.365], ["M9", 75.874, 259.365],
    ["M9", 82.54, 247.365], ["M9", 82.54, 253.365], ["M9", 82.54, 259.365],
    ["M9", 69.208, 277.365], ["M9", 69.208, 283.365], ["M9", 69.208, 289.365],
    ["M9", 75.874, 277.365], ["M9", 75.874, 283.365], ["M9", 75.874, 289.365],
    ["M9", 82.54, 277.365], ["M9", 82.54, 283.365], ["M9", 82.54, 289.365],
    ["M9", 129.202, 7.365], ["M9", 129.202, 13.365], ["M9", 129.202, 19.365],
    ["M9", 135.868, 7.365], ["M9", 135.868, 13.365], ["M9", 135.868, 19.365],
    ["M9", 142.534, 7.365], ["M9", 142.534, 13.365], ["M9", 142.534, 19.365],
    ["M9", 129.202, 37.365], ["M9", 129.202, 43.365], ["M9", 129.202, 49.365],
    ["M9", 135.868, 37.365], ["M9", 135.868, 43.365], ["M9", 135.868, 49.365],
    ["M9", 142.534, 37.365], ["M9", 142.534, 43.365], ["M9", 142.534, 49.365],
    ["M9", 129.202, 67.365], ["M9", 129.202, 73.365], ["M9", 129.202, 79.365],
    ["M9", 135.868, 67.365], ["M9", 135.868, 73.365], ["M9", 135.868, 79.365],
    ["M9", 142.534, 67.365], ["M9", 142.534, 73.365], ["M9", 142.534, 79.365],
    ["M9", 129.202, 97.365], ["M9", 129.202, 103.365], ["M9", 129.202, 109.365],
    ["M9", 135.868, 97.365], ["M9", 135.868, 103.365], ["M9", 135.868, 109.365],
    ["M9", 142.534, 97.365], ["M9", 142.534, 103.365], ["M9", 142.534, 109.365],
    ["M9", 129.202, 127.365], ["M9", 129.202, 133.365], ["M9", 129.202, 139.365],
    ["M9", 135.868, 127.365], ["M9", 135.868, 133.365], ["M9", 135.868, 139.365],
    ["M9", 142.534, 127.365], ["M9", 142.534, 133.365], ["M9", 142.534, 139.365],
    ["M9", 129.202, 157.365], ["M9", 129.202, 163.365], ["M9", 129.202, 169.365],
    ["M9", 135.868, 157.365], ["M9", 135.868, 163.365], ["M9", 135.868, 169.365],
    ["M9", 142.534, 157.365], ["M9", 142.534, 163.365], ["M9", 142.534, 169.365],
    ["M9", 129.202, 187.365], ["M9", 129.202, 193.365], ["M9", 129.202, 199.365],
    ["M9", 135.868, 187.365], ["M9", 135.868, 193.365], ["M9", 135.868, 199.365],
    ["M9", 142.534, 187.365], ["M9", 142.534, 193.365], ["M9", 142.534, 199.365],
    ["M9", 129.202, 217.365], ["M9", 129.202, 223.365], ["M9", 129.202, 229.365],
    ["M9", 135.868, 217.365], ["M9", 135.868, 223.365], ["M9", 135.868, 229.365],
    ["M9", 142.534, 217.365], ["M9", 142.534, 223.365], ["M9", 142.534, 229.365],
    ["M9", 129.202, 247.365], ["M9", 129.202, 253.365], ["M9", 129.202, 259.365],
    ["M9", 135.868, 247.365], ["M9", 135.868, 253.365], ["M9", 135.868, 259.365],
    ["M9", 142.534, 247.365], ["M9", 142.534, 253.365], ["M9", 142.534, 259.365],
    ["M9", 129.202, 277.365], ["M9", 129.202, 283.365], ["M9", 129.202, 289.365],
    ["M9", 135.868, 277.365], ["M9", 135.868, 283.365], ["M9", 135.868, 289.365],
    ["M9", 142.534, 277.365], ["M9", 142.534, 283.365], ["M9", 142.534, 289.365],
    ["M9", 189.196, 7.365], ["M9", 189.196, 13.365], ["M9", 189.196, 19.365],
    ["M9", 195.862, 7.365], ["M9", 195.862, 13.365], ["M9", 195.862, 19.365],
    ["M9", 202.528, 7.365], ["M9", 202.528, 13.365], ["M9", 202.528, 19.365],
    ["M9", 189.196, 37.365], ["M9", 189.196, 43.365], ["M9", 189.196, 49.365],
    ["M9", 195.862, 37.365], ["M9", 195.862, 43.365], ["M9", 195.862, 49.365],
    ["M9", 202.528, 37.365], ["M9", 202.528, 43.365], ["M9", 202.528, 49.365],
    ["M9", 189.196, 67.365], ["M9", 189.196, 73.365], ["M9", 189.196, 79.365],
    ["M9", 195.862, 67.365], ["M9", 195.862, 73.365], ["M9", 195.862, 79.365],
    ["M9", 202.528, 67.365], ["M9", 202.528, 73.365], ["M9", 202.528, 79.365],
    ["M9", 189.196, 97.365], ["M9", 189.196, 103.365], ["M9", 189.196, 109.365],
    ["M9", 195.862, 97.365], ["M9", 195.862, 103.365], ["M9", 195.862, 109.365],
    ["M9", 202.528, 97.365], ["M9", 202.528, 103.365], ["M9", 202.528, 109.365],
    ["M9", 189.196, 127.365], ["M9", 189.196, 133.365], ["M9", 189.196, 139.365],
    ["M9", 195.862, 127.365], ["M9", 195.862, 133.365], ["M9", 195.862, 139.365],
    ["M9", 202.528, 127.365], ["M9", 202.528, 133.365], ["M9", 202.528, 139.365],
    ["M9", 189.196, 157.365], ["M9", 189.196, 163.365], ["M9", 189.196, 169.365],
    ["M9", 195.862, 157.365], ["M9", 195.862, 163.365], ["M9", 195.862, 169.365],
    ["M9", 202.528, 157.365], ["M9", 202.528, 163.365], ["M9", 202.528, 169.365],
    ["M9", 189.196, 187.365], ["M9", 189.196, 193.365], ["M9", 189.196, 199.365],
    ["M9", 195.862, 187.365], ["M9", 195.862, 193.365], ["M9", 195.862, 199.365],
    ["M9", 202.528, 187.365], ["M9", 202.528, 193.365], ["M9", 202.528, 199.365],
    ["M9", 189.196, 217.365], ["M9", 189.196, 223.365], ["M9", 189.196, 229.365],
    ["M9", 195.862, 217.365], ["M9", 195.862, 223.365], ["M9", 195.862, 229.365],
    ["M9", 202.528, 217.365], ["M9", 202.528, 223.365], ["M9", 202.528, 229.365],
    ["M9", 189.196, 247.365], ["M9", 189.196, 253.365], ["M9", 189.196, 259.365],
    ["M9", 195.862, 247.365], ["M9", 195.862, 253.365], ["M9", 195.862, 259.365],
    ["M9", 202.528, 247.365], ["M9", 202.528, 253.365], ["M9", 202.528, 259.365],
    ["M9", 189.196, 277.365], ["M9", 189.196, 283.365], ["M9", 189.196, 289.365],
    ["M9", 195.862, 277.365], ["M9", 195.862, 283.365], ["M9", 195.862, 289.365],
    ["M9", 202.528, 277.365], ["M9", 202.528, 283.365], ["M9", 202.528, 289.365]
]
