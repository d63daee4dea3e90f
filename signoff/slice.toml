# Slice (top level): implementation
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
sdc = ["constraints/slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_shift.sdc"]

# Partitions, hardened: the levels check and the partitions' power read this
# grade's runs of the partitions, never the other grade's
[[macro]]
name = "tap_engine"
lef = "$views/tap_engine.lef"
gds = "build/engine/results/asap7/engine/base/6_final.gds"
report = "build/signoff/engine/report.json"
lib = { slow = "$views/tap_engine_slow.lib", typical = "$views/tap_engine_typical.lib", fast = "$views/tap_engine_fast.lib" }

[[macro]]
name = "fading_generator"
lef = "$views/fading_generator.lef"
gds = "build/fading/results/asap7/fading/base/6_final.gds"
report = "build/signoff/fading/report.json"
lib = { slow = "$views/fading_generator_slow.lib", typical = "$views/fading_generator_typical.lib", fast = "$views/fading_generator_fast.lib" }
