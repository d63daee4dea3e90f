Functional ECO of release 1.2
=============================

Release 1.1 lost gain points while the engines' clocks were parked: the
fading partition can run on without frames (its slots finish after input 0
stops, and a write opens its gate while it is halted), but an engine's gate
had no term for it, so points computed then reached stopped engines. The
fix keeps every engine's gate open while the fading gate is open, and it is
applied to the released layout as a functional ECO. The partitions do not
change.

The RTL and the flow of release 1.1 stay as they are, so ``make`` still
builds the released layout. This folder holds the change:

===========================  ===================================================
file                         what it is
===========================  ===================================================
``engine_gate.patch``        the RTL change with its reason, for ``patch -p1``
``engine_hold_patch.v``      the changed logic alone: the active-low hold of an
                             engine gated by the fading gate's inverted enable
``engine_hold_patch.sdc``    its constraint for synthesis
===========================  ===================================================

``make eco-slice`` applies the patch to a copy of the RTL
(``build/eco/source``) and writes the design file of the patched RTL,
synthesizes the patched top whole (the netlist that sign-off compares the
layout with) and the changed logic alone, then runs the ECO stage
(``flow/scripts/slice_eco.tcl``) on the released routed database. The
stage finds each engine's hold net by query (the last net common to the
fan-in of the engine's gate enable and drain registers that the engine's
written enables reach), puts one patch cell between it and its loads, places
each new cell at the middle of the cells on its nets with every released
cell held in place, routes the touched nets again, refills, and hands over
to the flow's final report and GDS merge. The signoff configuration
``signoff/slice_eco.toml`` judges the result against the patched RTL, with
the released layout as its frozen start. The record is "Functional ECO" in
the runs folder.
