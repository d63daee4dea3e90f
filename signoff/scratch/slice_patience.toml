# Scratch configuration: the slice's sign-off with every tool time-out
# multiplied by 16, for one complete run of the mutant check
# (signoff run signoff/scratch/slice_patience.toml --only mutants --out
# build/signoff/slice_patience); runs record Spare cells and metal-only
# ECO, section The slice's mutant row
include = ["signoff/slice.toml"]
name = "slice_patience"
patience = 16
