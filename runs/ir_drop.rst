Static drop at the partitions' pins
===================================

The specification's limits share the slice's 3% of static drop per rail
as 0.6% inside each partition and 2.4% at the top. The slice's second
sign-off run (Slice sign-off) read 4.74% on VDD and 5.60% on VSS at the
engines' supply pins, so the top's grid was twice over its share.

Cause
-----

Sign-off takes a hardened partition as its whole current drawn at its
supply pins, at the middle of each M5 pin. Each engine draws 36.8 mW, or
52 mA a rail, and the engine had 19 pins a rail, so 2.7 mA left each pin
at one point. From there it ran along 0.12 um of M5 (3.9 ohm per um) to
the nearest M8 strap of its rail, 2.3 um away on VDD and 3.7 um on VSS,
and up one stack of five cuts on each of V5, V6 and V7 (5.6 ohm with
sign-off's 11.8, 8.2 and 8.2 ohm a cut). A small model of one pin with
these figures gives 29 mV on VDD and 35 mV on VSS, and the mesh beyond
the M8 straps adds the other 4 mV. The grid is fine for the current that
really spreads over the engine (the engine's own run read 0.43%), but
the model stands, so the top's grid must carry it.

Two figures set the drop, the current per pin and the M5 and cuts between
the pin's middle and the M8. Neither can be fixed at the top alone:

* The nearest M8 strap can't come closer than 0.75 um for both rails.
  The deck wants 1 um between M8 straps that have an edge over 1 um long
  (M8.S.8), and VDD and VSS pins share the same middle row.
* A stack can't grow in y past the 640 nm of M6, and the 0.12 um pin
  takes one column of cuts.

With 19 pins a rail the same model gave about 12.5 mV for the best top
grid, and the slice about 17 mV with the mesh (2.4%), with no margin.

Changes
-------

Engine. The M5 straps of each rail now stand 3.6 um apart instead of
5.4 um (``SUPPLY_STRAP_PITCH`` in the engine's config), which gives 28
pins a rail at 1.9 mA each. The straps keep their width, spacing and
vias, so the deck sees no new shape. The fading partition keeps 5.4 um,
since its 13 mA over 20 pins is 0.65 mA a pin.

Top. Across the middle of each row of partitions (y = 30.51, 120.399 and
235.785 um) the die gets eight narrow M8 straps, 0.48 um wide and 1.5 um
from centre to centre, VDD and VSS alternating. Each rail has a strap
0.75 um from the pins' middle and three more at 2.25, 3.75 and 5.25 um on
alternate sides, and each strap has a five-row stack at every M5 pin of
its rail. These are the narrow stacks side by side that one wide strap
can't hold, since pdngen puts one stack at each crossing. The 2 um mesh
keeps its 12 um pitch and is left out within 8 um of a middle row. The M9
straps and the bumps are unchanged.

A first version gave each partition its own M8 straps through its macro
grid. That cut the core's M8 mesh at every partition, and the cells of
the east strip were then fed through the single VSS strap of M9 that
crosses it. The engines' pins read 1.95% and 2.03%, but the top's own
cells went from 8.7 to 15.7 mV on VSS (2.24%, run ir_slice_1)::

    drop/VSS: 2.244 % (at most 2.4), 15.7 mV at load_slew3748 (232.578, 165.78)

The middle rows are now core straps across the whole die, so the mesh
stays whole.

Results
-------

Every figure below is from ``signoff run signoff/LEVEL.toml --only ...``
with its own ``--out`` under build/signoff. The partitions' runs also took
``power`` and ``drc``, since the slice counts each partition's power from a
run of its own on the same GDS. Before, the slice's figures are from its
second whole run (Slice sign-off), the partitions' from their third
(Partition sign-off), repeated here on the same layouts.

====================================  =============  =============  ====================
drop                                  before         after          run (after)
====================================  =============  =============  ====================
engine's own run, VDD                 0.43%          0.13% (0.88)   ir_engine_1
engine's own run, VSS                 0.36%          0.14% (1.01)   ir_engine_1
fading's own run, VDD                 0.24%          0.24% (1.70)   ir_fading_1
fading's own run, VSS                 0.22%          0.22% (1.51)   ir_fading_1
slice, engines' pins, VDD             4.74% (33.2)   1.87% (13.1)   ir_slice_2
slice, engines' pins, VSS             5.60% (39.2)   2.01% (14.1)   ir_slice_2
slice, fading's pins, VDD             --             0.63% (4.4)    ir_slice_2
slice, fading's pins, VSS             --             0.62% (4.3)    ir_slice_2
slice, top's own cells, VDD           1.24% (8.7)    1.17% (8.2)    ir_slice_2
slice, top's own cells, VSS           1.24% (8.7)    1.44% (10.1)   ir_slice_2
====================================  =============  =============  ====================

Figures in brackets are mV at 0.7 V. The partitions' before runs here
are ir_engine_0 and ir_fading_0. The earlier record gives 8.7 mV for the
top's cells on both rails together, and nothing for the fading
partition's pins.

Against the 3% for each rail, the partition's own drop and the top's drop
at its pins add up to:

=========  ==========================  ==========================
rail       engine                      fading partition
=========  ==========================  ==========================
VDD        0.13 + 1.87 = 2.00%         0.24 + 0.63 = 0.87%
VSS        0.14 + 2.01 = 2.15%         0.22 + 0.62 = 0.84%
=========  ==========================  ==========================

From the slice's run::

    drop/VDD: 1.8744 % (at most 2.4), 13.1 mV at u_engine_2 (62.352, 120.399)
    drop/VSS: 2.0084 % (at most 2.4), 14.1 mV at u_engine_3 (177.648, 120.406)
    fail pending/drop/VDD: nothing fails under the pending row slice:ir:drop/VDD: remove the row
    fail pending/drop/VSS: nothing fails under the pending row slice:ir:drop/VSS: remove the row

The check ends FAIL only because its two rows in the pending list no
longer hold anything that fails, and those rows must go.

Cost
----

In the engine the global router's M5 resource fell from 261,155 to
248,148 (5.0%), M3 and M4 by 1.5% each, from the straps and the stacks
that join them to the M2 rails. Its global route now ends 31 tracks over
on 31 gcell edges (19 on M4, 9 on M2) against 5 on 5 before, though
detailed routing still ends with no marker and the router's setup slack
is unchanged at +29.8 ps.

At the top, the M6 resource fell 0.9% and M7 0.3%. Global routing ends 1
track over on 1 edge (3 on 3 before), detailed routing with no marker,
and the router's setup slack is +107.6 ps.

Not checked
-----------

These runs took only ir, power and drc at the partitions and ir and drc at
the slice. Timing, the clocks, routing, LVS and the levels check at
sign-off were not run on the new layouts, and neither partition nor the
slice has had a whole run since. The deck ran on 36 of the engine's 121
windows and found nothing (ir_engine_1). The slice's DRC on the final grid
(``signoff run signoff/slice.toml --only drc -j 4``, drc_slice_2) had not
finished when this record was written, so the slice's grid is not yet
known to be clean.
