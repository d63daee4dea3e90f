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
y = 67.83 um). There the usage equals the derated capacity (9 tracks of 12
on bank 4's edge), so they have no spare track under the reserve and the
3 tracks of the reserve itself. Routed again from the final global route
with a higher reserve, bank 4's edge is the first to go over:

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

The logic region held the ingress registers only. Their gates settled in
the west end of the channel, between the strip and the engines' feed pins,
while the strip stayed nearly empty more than 30 um from the mouth (under
8% of its rows). After the clock tree, the channel's first 29 um held
122 um2 of cells (44% of its rows). The repair after global routing then
added 3,536 buffers on 3,428 nets, 903 of them in that spot, which took it
to 198 um2 (71%, and 98% in the fullest 10 by 6 um bin). Almost all of
these buffers come from the router's repair of nets into or over the
partitions, which it sharpens against coupling, and those in the
channel's west end drive the strip's registers and gates or each other.
No limit of sign-off asks for them. A scratch run without that repair added 3 buffers, but its first
route already had 2 edges over at the mouth, so the buffers made the
crowding worse rather than causing it. The crossbar's gates did the same at
the channel's east end.

Fix
~~~

The gates ahead of each region's registers now join the region, back to
the previous register, port or partition pin: 1,164 gates go with the 463
ingress registers and 1,544 with the 452 crossbar registers. The strips'
logic now spreads along the strips, beside its registers and the port
pins, and the channel's mouths carry little more than the buses to the
east column and the engines' pins. With the cause gone, the reserve hook
was dropped and the platform's reserve of 0.25 on M2-M7 applies again.

In the first run of the new placement, setup repair removed the input
buffers of eight ports of ``s_axis_in1_tdata``, and sign-off's electrical
check failed (``port_buffers``). Repairs now keep the buffers they find
(``SKIP_BUFFER_REMOVAL = 1``).

Hold at FF comes out of routing at +4.7 ps in sign-off, against +8.5 ps
before, on a scan hop from an output register to a crossbar register in
the east strip, which the repair had left at its 10 ps margin. A hold
margin of 15 ps gave +14.3 ps of hold in sign-off but only +75.6 ps of
setup, and margins of 12 and 13 ps gave +63 and +67 ps of setup at the
router. The tightest setup paths run from the crossbar's frame delay
registers to the output accumulators, which now spread along the east
strip, and they moved by tens of picoseconds from run to run. The margin
stays at 10 ps.

Two other ways were tried at global route. Cutting the rows out of the
channel's ends, 12 um at each, made the repair add 4,720 buffers and left
6 edges over; 25 um made it add 6,760 and left 177. Taking the ingress
gates into their region but leaving the crossbar's free cleared the west
mouth and left 2 edges over at the east one.

Margin
~~~~~~

The final global route, routed again with higher reserves, has no edge
over at 0.30 on every layer or at 0.35 on M6 and M7, and one track over on
one edge at 0.35 on every layer. Its tightest area, at the west mouth,
asks for 90% of what detailed routing can fill.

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
slice, router at global route      +106.7, +10.0 ps   +86.7, +10.5 ps
slice, router on ``6_final``       +106.0, +8.7 ps    +97.2, +5.6 ps
slice, sign-off                    +123.6, +8.5 ps    +119.8, +4.7 ps
engine design area                 5,400 um2          5,420 um2
slice design area                  49,903 um2         49,940 um2
slice hold buffers, share          432, 2.82%         389, 2.51%
=================================  =================  =================

Each pair is the worst setup and hold slack. The router's figures load
both corners, and on ``6_final`` they are the slow corner's setup and the
fast corner's hold (``make report-stage-engine``, the slice's final
report). Sign-off's are from ``signoff run signoff/LEVEL.toml --only
slack,electrical``, in which both levels passed both checks.

Not checked
-----------

No whole sign-off run was made on the new layouts, so the deck's DRC,
the drop, the antenna and equivalence checks and flat timing across the
levels are unchecked here. The engine's views changed with its layout, so
the slice was synthesized and laid out again on them. The fading partition
was laid out again with the shared placement script and came out with the
same final database.
