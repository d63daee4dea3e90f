Routing overflow
================

The engine and the slice both went into detailed routing with global-route
overflow: the engine with 5 tracks over on 5 gcell edges at the platform's
reserve of a quarter of each layer, and the slice with 3 tracks on 3 edges
after its reserve had been cut to 0.15 on M2-M3 and 0.05 on M4-M7 (Engine
routing, Slice clock tree and routing). The cause at each level was found
in the congestion reports, in the cell density around the worst edges and
in the nets whose global routes cross them. Every change was judged at
global route (``make grt-LEVEL``) before anything was routed in detail.
Both levels now reach detailed routing with no overflow at any step of the
global route, the slice at the platform's reserve on every layer.

Engine
------

Cause
~~~~~

The last global route of the old layout ended with one track over on each
of five edges, all in the band under the middle of the bank row::

    violation type: Vertical congestion
        srcs: net:_02488_ net:_02494_ net:_02501_ net:_02503_ net:_02506_ ...
        comment: capacity:9 usage:10 congestion:1
        bbox = (60.4200, 67.8300) - (60.9900, 68.4000) on Layer -
    violation type: Horizontal congestion
        srcs: net:_02504_ net:_02521_ net:_02701_ net:_02706_ net:_02707_ ...
        comment: capacity:15 usage:16 congestion:1
        bbox = (55.8600, 63.2700) - (56.4300, 63.8400) on Layer -

Every net named at these edges is a bank's read data on its way to the
window logic, a write data net from a feed buffer to several banks, or a
read address. The window logic reads all eight banks, so it sits under the
middle of the bank row (x = 40 to 65 um, y = 55 to 64 um), and the read data
of bank 0 at the west edge travel to cells at x = 58 um as do those of bank
7 at the east edge. The 512 read data nets of the eight banks therefore
converge along the band under the banks, and the top rows of the datapath
there were 55 to 65% full. Two things make the band tighter still. Where a
pair of M5 supply straps crosses a gcell, its via stacks down to the M2
rails leave 15 horizontal tracks against 20 elsewhere (x = 45.4 and
56.2 um, for instance). And a gcell at the bottom corner of a bank's pin
edge lies partly under the bank, which blocks M3 there, so the nets that
leave the channel down that edge have little more than the M5 tracks.

Fix
~~~

* The row halo under the banks went from 4 to 7 um
  (``MACRO_ROWS_HALO_Y``), so the band where the bank nets turn towards
  the window logic is free of cells. This took the overflow from 5 edges
  to 1.
* Detailed placement keeps one free site on either side of every cell
  (``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1``), which gives the window
  logic's pins room in the rows under the band. This took the last edge.

Other settings were judged at global route on the way and dropped. A 6 um
halo left 1 edge, and 8 um also left 1 but moved it down into the
datapath. Channels of 7.5 um with a 6 um halo left 4 edges, and a placement
density of 0.50 at the 4 um halo left 7. Padding in global placement
instead of detailed placement left 1. A placement blockage of limited
density over the hot spot failed the placement check, because it covered
tap cells.

Margin
~~~~~~

No edge is over the derated capacity at any step of the new global
route. The two tightest edges are those of the cause above, at the
bottom of the pin edges of banks 4 and 1 (x = 60.42 and 17.67 um,
y = 67.83 um). There the usage equals the derated capacity (on bank 4's
edge, 9 tracks used of the 9 that the reserve leaves of 12), so they have
no spare track under the reserve, only the reserve's own 3 tracks. Routed
again from the final global route with a higher reserve, bank 4's edge is
the first to go over:

==================================  ======================
reserve on M2-M5                    overflow
==================================  ======================
0.25 (platform)                     none
0.26                                1 track on 1 edge
0.30                                1 track on 1 edge
0.35                                34 tracks on 30 edges
0.25, and 0.40 on M5 alone          2 tracks on 2 edges
==================================  ======================

The last row stands for a finer M5 strap pitch. Both of its edges are the
pin corners of banks 1 and 4, whose vertical tracks are mostly on M5, so a
grid that takes more M5 there will bring overflow back first at the bank
corners.

Slice
-----

Cause
~~~~~

All of the slice's overflow was at the west mouth of the channel between
the engine rows, where the M6 bundle of the layout picture enters the
channel from the strip::

    violation type: Horizontal congestion
        comment: capacity:28 usage:29 congestion:1
        bbox = (12.5400, 172.1400) - (13.1100, 172.7100) on Layer -
    violation type: Horizontal congestion
        comment: capacity:24 usage:25 congestion:1
        bbox = (12.5400, 172.7100) - (13.1100, 173.2800) on Layer -

The guides of 605 nets cross that column of gcells (x = 12.54 to 13.11 um,
y = 172 to 184 um). Only 39 of them reach an engine pin and 9 run on
towards the east column. The other 557 stay west of x = 40 um and join
the ingress registers and port pins in the west strip to ingress gates and
buffers in the channel.

The logic regions were meant to keep the ingress and crossbar registers
in the strips, and the placer keeps every cell outside a region's group out
of the region. The registers' own gates, the port buffers and every buffer
that the repairs add were therefore shut out of the strips. The west strip
held the ingress registers and nothing else, and their gates settled in
the nearest free rows, at the west end of the channel. After the clock
tree, the channel's first 29 um held 122 um2 of cells (44% of its rows).
The repair after global routing then added 3,536 buffers on 3,428 nets,
903 of them in that spot, which took it to 198 um2 (71%, and 98% in the
fullest 10 by 6 um bin). Almost all of these buffers come from the
router's repair of nets into or over the partitions, which it sharpens
against coupling, and those in the channel's west end drive the strip's
registers and gates or each other. No limit of sign-off asks for them. A
scratch run without that repair added 3 buffers, but its first route
already had 2 edges over at the mouth, so the buffers made the crowding
worse rather than causing it. The crossbar's gates did the same at the
channel's east end.

Fix
~~~

The gates ahead of each region's registers now join the region, back to
the previous register, port or partition pin: 1,164 gates go with the 463
ingress registers and 1,544 with the 452 crossbar registers. Each region
also stops 3 um short of its strip's inner edge (``STRIP_LANE``), which
leaves a lane along the strip for the cells that no group holds, the clock
tree's leaf buffers, the port buffers and the repairs' buffers. With the
cause gone, the reserve hook was dropped and the platform's reserve of
0.25 on M2-M7 applies again.

The lane came out of the first try, with the gates in the regions and the
regions across the whole strips. Global routing was clean, but each strip
then held its group and nothing else (2,318 cells in the west strip). The
clock tree's leaf buffers stood up to 70 um from their registers, with a
largest slew of 204 ps at a register where the old tree had 92 ps, and
sign-off's clock check failed::

    FAIL  clocks       8 of 10 items passed, 352 s
            fail slew/func/TT: 86.422 ps (at most 60), u_output_1.tdata[19]$_DFF_P_/CLK; 197 of 1178 pins over

The port buffers also stood away from their pins, and setup repair
removed eight of them, which failed sign-off's electrical check
(``port_buffers``). A lane of 2 um left the largest register slew at
192 ps, and 3 um brought it to 40 ps with 10 ps of skew. Regions of the
suggested kind were fenced the same way. Without any regions the slice
also routed clean, but its registers moved into the channels, which the
specification leaves to repeaters, the H-tree buffers and the tap gates.

Two other ways were tried at global route. Cutting the rows out of the
channel's ends, 12 um at each, made the repair add 4,720 buffers and left
6 edges over; 25 um made it add 6,760 and left 177. Taking the ingress
gates into their region but leaving the crossbar's free cleared the west
mouth and left 2 edges over at the east one.

Margin
~~~~~~

The final global route, routed again with higher reserves, has no edge
over even at 0.35 on every layer. Its tightest area now lies in the west
strip and asks for 79% of what detailed routing can fill. The repair after
global routing added 1,778 buffers, half as many as before.

Results
-------

Overflow is in tracks over the derated capacity and gcell edges. The
flow's own global route counts its first route and the routes after its
repair of design, timing and power, in that order. The layer columns come
from routing each level's last global route again, from scratch, at the
reserve of its run.

=====================  =======  ==============  ===================  =================
                       reserve  flow's routes   again, by layer      after detailed
                                                                     route
=====================  =======  ==============  ===================  =================
engine, old            0.25     2, 2, 5, 5      M3 1, M4 5, M5 2     0 markers
engine, new            0.25     0, 0, 0, 0      none                 0 markers
slice, old             0.15,    2, 8, 5, 3      M2 2, M4 3, M6 7,    0 markers
                       0.05                     M7 1
slice, old             0.25     --              M2 66, M4 107,       --
                                                M6 194, M7 198
slice, new             0.25     0, 0, 0, 0      none                 0 markers
=====================  =======  ==============  ===================  =================

The slice's second row routes the old global route again at the
platform's reserve, 565 tracks on 510 edges.

=================================  =================  =================
figure                             old                new
=================================  =================  =================
engine, router at global route     +13.2, +10.1 ps    +14.3, +10.1 ps
engine, router on ``6_final``      +20.3, +10.2 ps    +25.9, +8.9 ps
engine, sign-off                   +29.8, +9.7 ps     +33.3, +10.2 ps
slice, router at global route      +106.7, +10.0 ps   +94.8, +11.5 ps
slice, router on ``6_final``       +106.0, +8.7 ps    +112.6, +9.4 ps
slice, sign-off                    +123.6, +8.5 ps    +119.4, +9.3 ps
engine design area                 5,400 um2          5,420 um2
slice design area                  49,903 um2         49,718 um2
slice hold buffers, share          432, 2.82%         308, 2.31%
=================================  =================  =================

Each pair is the worst setup and hold slack. The router's figures load
both corners, and on ``6_final`` they are the slow corner's setup and the
fast corner's hold (``make report-stage-engine``, the slice's final
report). Sign-off's are from ``signoff run signoff/LEVEL.toml --only
slack,electrical`` for the engine, which its whole run repeated, and with
``clocks`` added for the slice. Both levels passed every one of these
checks.

Sign-off
--------

The engine had a whole sign-off run on its new layout (``signoff run
signoff/engine.toml -j 4``, 25 minutes). Every check of the layout passed,
the deck's DRC, LVS, routing, the drop (0.57%, against 0.43% before) and
gate simulation among them. The mutant score stayed open at 83.3%, as in
the pending list. The run failed its record check, since the recorded
figures are those of the old layout::

    FAIL  record       15 of 17 items passed, 0 s
            fail core_area_um2: 6130.1, recorded as 6431.2 (within 129)
            fail wire_length_um: 1.4249e+05, recorded as 1.3523e+05 (within 2.7e+03)

The wider halo leaves fewer rows, which is the area that sign-off counts
as the core, and the padding and the longer way round the band add 5% of
wire. The engine's figures need recording again with its next recorded
run.

The slice's final layout passed sign-off's slack, electrical and clock
checks, with +119.4 ps of setup and +9.3 ps of hold. The router's report
of the top's tree gives a largest slew of 40 ps at a register and 10 ps of
skew. A whole run on it (``-j 4``) was stopped after 70 minutes in the
deck's DRC. Every check that had ended passed, LVS, routing, gate
simulation and the mutant score among them, but for the drop, which stays
open as in the pending list (4.79% on VDD and 5.67% on VSS, against 4.74%
and 5.60% before). The deck's DRC and the levels and record checks of the
slice are therefore unchecked.

The engine's views changed with its layout, so the slice was synthesized
and laid out again on them. The fading partition was laid out again with
the shared placement script and came out with the same final database, so
its own sign-off was not repeated.

With the finer supply straps
----------------------------

The power grid was reworked at the same time (Static drop at the
partitions' pins): the engine's M5 straps now stand 3.6 um apart in place
of 5.4 um. Together with the 7 um band, the engine's global route again
ended 2 tracks over on 2 edges, at the pin corners of banks 4 and 1 that
the margin table above names, which the straps' extra M5 had taken::

    comment: capacity:9 usage:10 congestion:1
    bbox = (60.4200, 67.8300) - (60.9900, 68.4000) on Layer -

An 8 um band took it to no overflow at every step, with +16.5 ps of setup
and +9.9 ps of hold after routing. The netlist then changed once more,
when ``feed_restart`` got its input delays, and its global route ends 1
track over on the edge at bank 4's corner (M3, capacity 9, usage 10),
which the detailed router routed with no marker (+31.2 ps setup, +8.9 ps
hold at the final stage). We tried, each at global route on that netlist:
a 7.2 um bank channel, a 9 um band, two sites of padding, reserves of
0.10, 0.15 and 0.20 on M5 alone, M5 straps 0.024 um wide, and a lower
reserve in the cell-free band alone. Each left 1 track or more, most of
them at another bank corner, and the last two far more (307 and 389
tracks). The corners of the central channels stay at their capacity, so
the final engine starts its detailed route 1 track over on one edge. The
real cure is more vertical room at the channel mouths, which the bank row
placement would have to give, and was not tried.

The bank corners and the datapath
---------------------------------

Cause
~~~~~

The engine's global-route grid has gcells of 0.57 um from the origin.
The banks stood on the site grid, so the pin edge of each bank fell inside
a gcell column (bank 4's edge at x = 60.794 um in the column from 60.42 to
60.99 um). That gcell keeps the vertical tracks of its part outside the
bank only, and every net that leaves the channel down the pin edge wants
exactly that column: the edge below it had a capacity of 9 on M3 and a
demand of 10. A wider channel (7.2 um) only moved the same partial column
to another bank.

Fix and runs
~~~~~~~~~~~~

Each change was judged at global route on the netlist of commit a853d3f,
in a scratch build of its own, and the last one reached sign-off's slack,
electrical, clock and drop checks:

=====  ==================  ===========  ===========  ======  ============  ==========================================
run    bank pin edges      M5 straps    placer aim   slew    final global  where the last edge was
                                                     margin  route
=====  ==================  ===========  ===========  ======  ============  ==========================================
old    site grid, 7.0 um   pairs        1.0          0       1 on 1        bank 4's corner, M3 (9 used 10)
A      gcell grid, 7.41    pairs        1.0          0       1 on 1        (63.27, 36.48), interpolator adders, under
                                                                           a VSS and VDD strap pair
B      gcell grid, 7.41    alternating  1.0          0       1 on 1        (57.57, 54.15), under the window logic
C      gcell grid, 7.41    pairs        0.95         0       1 on 1        (62.70, 34.77), interpolator adders
D      gcell grid, 7.41    alternating  0.95         0       0             none; sign-off's electrical check then
                                                                           failed on one slew (below)
E      gcell grid, 7.41    alternating  0.95         10%     1 on 1        (60.99, 34.20), interpolator adders
F      gcell grid, 7.41    alternating  0.90         10%     0             none (tightest area 98%)
=====  ==================  ===========  ===========  ======  ============  ==========================================

* Banks on the gcell grid (run A). The pin edges now stand on gcell
  boundaries and each channel is 13 gcells wide (7.41 um), so no gcell at
  a channel's mouth lies partly under a bank. The bank corners left the
  congestion report for good, and the last edge moved into the datapath.
* Alternating straps (runs B, D). Each rail keeps an M5 strap every 3.6 um,
  but the VDD strap now stands 1.8 um from the VSS strap instead of
  0.19 um, so a gcell holds the via stacks down to the rails of one strap
  at most. Run A's last edge was a gcell that held the stacks of a pair.
* The placer's aim (runs C to F). Global placement swells cells where
  its own route estimate crowds, until demand is at the aim. At 1.0 its
  estimate ended with the top 1% of gcells 4% over, and the repairs after
  the tree and after global routing (up to 2,150 resized cells and 130 to
  280 hold buffers) then added demand in the same spots, the full adders
  of the interpolators' multipliers. 0.90 leaves that room.
* Slew margin (runs E, F). Run D's routed layout failed sign-off's slew
  limit on one net: the low write-mask half, one inverter driving 64 pins
  of banks 0 and 1, came out at 0.329 ns against 0.32 at SS. The router's
  own final report showed it too (-13.7 ps). Slew is now repaired to 90%
  of the limit on the estimated wires, which splits that net. With the
  margin alone (run E) the repairs' extra buffers brought one edge back,
  which the aim of 0.90 then cleared (run F).

Run F is the flow of commit 52081c5. Its global route has no overflow at
any of its four steps, the detailed route has no marker, and the engine's
global route now starts from 263 tracks over on 234 edges before its
extra iterations, against 371 on 306 before.

=================================  ==================  ==================
engine figure                      before (7356f6a)    after (52081c5)
=================================  ==================  ==================
global route, final                1 on 1              0
router's setup / hold, 6_final     +31.2 / +8.9 ps     +27.0 / +9.9 ps
sign-off setup / hold              +34.9 / +8.5 ps     +36.2 / +8.4 ps
hold buffers, share                1.36%               1.54%
slew over the limit (sign-off)     none                none (one net before
                                                       the margin, run D)
design area (router)               5,392 um2           5,389 um2
drop, VDD / VSS                    0.13% / 0.14%       0.20% / 0.26%
=================================  ==================  ==================

The sign-off figures are from the whole runs of each layout (record
Closure), the router's from ``make report-stage-engine``. The drop rose
with the straps set apart and stays under the partition's 0.6%.
