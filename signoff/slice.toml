include = ["signoff/slice.limits.toml", "signoff/slice_common.toml"]
design = "$design_file"

[vars]
design_file = "designs/slice.json"

# The released layout, as the frozen RTL and flow build it
[files]
synth = "build/synth/slice/slice.v"
def = "build/slice/final.def"
gds = "build/slice/final.gds"
