Woodpecker-CE convolver slice: clock tree
=========================================

The slice's clock enters at the middle of the south edge and reaches two
kinds of sink. The five partitions each take their clock through one tap
gate (the RTL's ICG, test enable ``scan_en``), and a scripted H-tree on M6
and M7 drives those gates. The top's own 1,178 registers get a
conventional tree from the same root, built by the tree builder and
delayed so that it lands on the partitions' mean register arrival. Both
trees are made in the clock tree step of the slice's flow
(``make cts-slice``) by ``flow/scripts/slice_htree.tcl`` ahead of the tree
builder and ``flow/scripts/slice_cts.tcl`` after it.

The H-tree
----------

The trunk runs straight north from the clock pin, along x = 120.780 um,
over the fading partition and up the vertical channel between the engine
columns. It ends in the middle of the horizontal channel between the
engine rows (y = 178.092 um), where a bar runs west and east. The south
row of engines is mirrored about the x axis, so each column's two clock
pins stand one above the other, both facing the channel, and one bar end
under each column serves two engines.

==============  =================  ==================  ========================================
cell            kind               place (um)          drives
==============  =================  ==================  ========================================
htree_root      BUFx12f            120.312, 1.080      the trunk (htree_trunk)
htree_centre    BUFx12f            120.312, 177.930    the bar (htree_bar)
htree_west      BUFx12f            62.532, 177.930     the gates of u_engine_0 and u_engine_2
htree_east      BUFx12f            178.038, 177.930    the gates of u_engine_1 and u_engine_3
htree_fading    BUFx12f            121.284, 57.780     four BUFx2 delay cells, then u_fading's gate
clk_top_head    BUFx12f            122.256, 1.080      the top's own tree (clk_top)
==============  =================  ==================  ========================================

The script finds everything by query. The partitions are the block
instances, their clock pins are their ``clk`` terminals, and each tap gate
is the driver of its partition's clock net. The bar ends take the x of the
engine columns' clock pins and the trunk the x of the clock pin. The bar
arms are therefore 57.744 um on each side, exactly equal, and the four
engine taps differ only by the routing of their last few microns. Every
tree cell is fixed and marked don't-touch, so later repairs neither move
nor resize it.

The trunk and the bar carry a non-default rule of double width and double
spacing on M6 and M7, and every clock net above the leaves is routed on M6
and M7 alone (``MIN_CLK_ROUTING_LAYER``). Note that the router keeps the
least width where a wide wire meets the cuts below it, and wrote 297 um of
the rule's wire as taper. The trunk is therefore mostly single width.

Fading tap and the partitions' own trees
----------------------------------------

The fading tap sits where the trunk crosses the fading partition's north
edge, so its clock comes some 50 ps ahead of the engine taps'. What must
match is not the taps but the registers behind them. Each partition's view
gives the insertion of its own tree (``min_clock_tree_path`` and
``max_clock_tree_path``, tables over the slew at the pin), and we take the
middle of the two as that partition's mean register arrival behind its
pin. At the slow corner the engine's tree is about 198 ps deep and the
fading partition's about 159 ps, so the fading tap must come about 39 ps
after the engine taps.

The script adds BUFx2 delay cells between the fading tap buffer and its
gate, one at a time, re-timing after each, and keeps the last one only if
it brings the fading registers nearer the engines'. Four cells were
needed. At the fast corner the two trees scale differently (114 and 89 ps),
so there the fading registers come about 11 ps early, which the flat skew
below includes.

The top's own tree
------------------

The tree builder runs with ``-clk_nets clk_top`` alone, so it builds a tree
only below ``clk_top_head`` and leaves the H-tree as scripted. It built
68 buffers in five levels, 170 to 216 ps from ``clk_top_head``. After
that, ``slice_cts.tcl`` compares the top's mean register arrival with the
mean over the five partitions of their registers' arrival, and inserts
BUFx2 delay cells in front of ``clk_top_head`` until the two meet. Seven
cells closed a gap of 166.9 ps to 7.0 ps by the placement estimate. Only
then are the constraints read again with the tree marked as built, so the
port budgets count from the tree's mean arrival, and timing and hold are
repaired.

This balance is what closes hold on the links between partitions of
different insertion (gain points, input feeds and the result buses). The
partitions' port budgets assume both ends of a link within 20 ps of the
partition's mean, and the top's channel registers are balanced to that
mean before any hold buffer is added. The repair after the tree and after
global routing then added 432 hold buffers, 2.82% of the top's cell area
(``make hold-share-slice``).

Tap arrivals
------------

``make taps-slice TAP_STAGE=STAGE`` reports each tap's clock arrival at SS
and FF (the middle of early and late), the partitions' register arrival
behind it, and the top's registers, and fails when the four engine taps
spread over the specification's 15 ps (``TAP_SPREAD_LIMIT``). This is the
report on the final layout, with extracted parasitics, from the layouts
of commit 52081c5's scripts and their hand-off run on 2026-12-21 at
04:37 UTC (``make handoff``, which keeps it as
``build/handoff/slice/convolver_slice.taps.txt``)::

    partition      SS tap     SS regs    FF tap     FF regs
    u_engine_0     167.9      366.4      99.5       216.6
    u_engine_1     167.5      365.9      99.2       216.2
    u_engine_2     167.9      366.5      99.5       216.6
    u_engine_3     167.7      366.2      99.3       216.4
    u_fading       212.2      371.3      113.2      202.3

    SS: engine taps spread 0.5 ps (limit 15); top registers 327.2 to 340.2 ps, mean 335.7 ps, ...
    FF: engine taps spread 0.3 ps (limit 15); top registers 178.5 to 195.9 ps, mean 191.2 ps, ...

The four engine taps lie within 0.5 ps of each other at SS and 0.3 ps at
FF, well inside the 15 ps. The fading tap comes 44.4 ps after the engine
taps' mean at SS and 13.8 ps after it at FF, since the fading partition's
own tree is shorter than the engine's, and its registers (371.3 and
202.3 ps) lie within 5 ps of the engines' at SS and 14 ps at FF. The
top's own registers arrive 31.6 ps (SS) and 22.4 ps (FF) ahead of the
partitions' mean.
``make clock-excerpt`` prints these figures again from a new hand-off.

``make taps-fault-slice`` checks the report itself. It turns the east bar
end into a BUFx2 and expects the report to fail, which on the tree's stage
it does::

    Planted fault: htree_east is now a BUFx2_ASAP7_75t_R
    SS: engine taps spread 21.4 ps (limit 15); ...
    Error: slice_taps.tcl, 92 tap arrivals: engine taps spread 21.4 ps at slow

Flat timing
-----------

The targets hold over both levels at once, so ``make flat-slice`` times
the whole slice in sta. It reads each level's final netlist and
parasitics (the partitions' under each of their instances), the slice's
mode constraints and the SRAMs' 10% derate, and reports slack, insertion
and skew over the clock pins of all 13,903 registers and SRAMs. It fails
on negative slack and on a missing file. The kit has one set of
extraction rules, so one parasitics file per level serves both corners.
The figures below are from the final layouts of commit 52081c5's scripts
(``make check-flat``, 2026-12-21 about 04:05 UTC).

=====  ======  =========  =========  =========  =========
mode   corner  setup      hold       insertion  skew
=====  ======  =========  =========  =========  =========
func   SS      +30.6      +29.0      410.2      59.2
func   FF      +297.8     +9.0       236.3      49.4
shift  SS      +858.1     +29.0      410.2      59.2
shift  FF      +924.7     +9.0       236.3      49.4
=====  ======  =========  =========  =========  =========

Insertion is the latest clock arrival at any of these pins and skew the
spread of their arrivals, against the targets of 600 ps and 100 ps. The
worst setup path lies inside the engines, from a coefficient register
into the interpolator's first product (``coefficients[1]`` to
``product[0][24]``), 5.6 ps worse than the engine's own sign-off reads
alone. The worst hold path is the top's, a scan path between two
configuration registers (``cfg_data[71]`` to ``cfg_data[114]``, +9.0 ps),
and the worst inside an engine is 0.1 ps behind it, between two
interpolator product registers. Against the layouts before the engine's
routing fix (runs: Routing overflow), insertion rose from 359.6 to
410.2 ps at SS: the engine's own tree, built by the same settings on the
new placement, came out with five levels and 109 buffers where it had
seven and 139, its view's clock tree path grew from about 140 to about
170 ps, and the top's trees are delayed to match. Skew rose from 31.6 to
59.2 ps with it; we have not traced which pins make the new spread.

In shift mode ``scan_en`` holds every clock gate open through its test
enable, and the timer then passes only the falling edge through the gate,
which at first left 12,725 of the clock pins (all behind gates) without a
rising clock. The flat run in shift mode therefore takes the gates' test
enables as 0, which leaves each gate to its own enable and passes both
edges. The setup slack in shift mode is that of the reset's bound, since
every register path has the 10 ns period.

Insertion at the slice's clock pin
----------------------------------

The chip feeds eight slices from its own tree and balances them at their
``clk`` pins, so what it needs of the slice is the insertion behind that
pin. Every functional port of the slice is held by one of the top's own
registers, and the port budgets count from those registers' mean arrival. That mean
is the slice's insertion delay: 335.7 ps at SS and 191.2 ps at FF, a
range of 144.5 ps over the corners. The top's registers spread around it
from 327.2 to 340.2 ps at SS and from 178.5 to 195.9 ps at FF, and the
slice's own Liberty view gives its clock pin a tree path of 311.6 to
380.6 ps at SS and 172.9 to 228.9 ps at FF (at a 10 ps slew at the
pin). Flat, the latest of all clock pins, the partitions'
registers and SRAMs included, is the insertion in the table above. The
figures come from the same hand-off as the tap report
(``make clock-excerpt``), and the chip integration document gives them
with the rest of the boundary.
