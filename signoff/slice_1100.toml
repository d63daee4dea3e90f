# Slice (top level): implementation, 1.1 GHz grade (909 ps in functional
# mode) on the same layout as the 1.0 GHz grade's configuration
include = ["signoff/slice.limits.toml", "signoff/slice_bumps.toml", "signoff/slice_common.toml"]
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

# The grade: 909 ps, and the workload's power at that period (the design
# file keeps the 1.0 ns clock of the specification's grade; the bench reads
# the first period it is given)
[[goal]]
figure = "period_ns"
max = 0.909

[power]
workload = "test=workload +period_ns=0.909"
