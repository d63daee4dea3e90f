# Tap engine: implementation, 1.1 GHz grade (909 ps in functional mode)
# on the same layout as the 1.0 GHz grade's configuration
include = "signoff/engine.limits.toml"
design = "designs/engine.json"

[files]
synth = "build/synth/engine/engine.v"
def = "build/engine/results/asap7/engine/base/6_final.def"
gds = "build/engine/results/asap7/engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/engine_func_1100.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine_shift.sdc"]

# Port budgets, counted from the registers' mean clock arrival (Partition
# port budgets): 67% of the 909 ps period outside (609 ps), 10 ps of hold
# margin on inputs and 20 ps on outputs
[[timing.port]]
name = "*"
input_ns = [0.010, 0.609]
output_ns = [-0.020, 0.609]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

# The slice bench also holds the other partition's memory
[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop becomes a scan flop after the floorplan, and the eight chains are stitched after the first placement"

# The grade: 909 ps, and the workload's power at that period (the design
# file keeps the 1.0 ns clock of the specification's grade; the bench reads
# the first period it is given)
[[goal]]
figure = "period_ns"
max = 0.909

[power]
workload = "test=workload +period_ns=0.909"
