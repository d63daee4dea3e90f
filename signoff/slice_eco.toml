# The slice after the functional ECO: the released layout with each engine's
# gate hold patched, judged against the patched RTL
include = ["signoff/slice.limits.toml", "signoff/slice_common.toml"]
name = "slice"
design = "build/eco/designs/slice.json"

[files]
synth = "build/eco/synth/slice.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# The released layout is the start. Ports, pins, outline, clock tree and the
# placed cells stay as released; only the patch cells, their nets and the
# fill around them change.
[frozen]
start = "build/slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# The ECO's own targets: one cell for each engine, nothing of the released
# logic moved or removed
[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
