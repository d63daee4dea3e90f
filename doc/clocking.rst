Woodpecker-CE convolver slice: clock tree
=========================================

The slice's clock enters at the middle of the south edge and reaches two
kinds of sink. The five partitions each take their clock through one tap
gate (the RTL's ICG, test enable ``scan_en``), and a scripted H-tree on M6
and M7 drives those gates. The top's own 1,187 registers get a
conventional tree from the same root, built by the tree builder and
delayed so that it lands on the partitions' mean register arrival. Both
trees are made in the clock tree step of the slice's flow
(``make cts-slice``) by ``flow/scripts/slice_htree.tcl`` ahead of the tree
builder and ``flow/scripts/slice_cts.tcl`` after it.

The H-tree
----------

The trunk runs straight north from the clock pin, along x = 114.636 um,
over the fading partition and up the vertical channel between the engine
columns. It ends in the middle of the horizontal channel between the
engine rows (y = 170.268 um), where a bar runs west and east (release
1.3's compact outline, whose die release 1.4 keeps; the figures below are
from release 1.4's layout). The south
row of engines is mirrored about the x axis, so each column's two clock
pins stand one above the other, both facing the channel, and one bar end
under each column serves two engines.

==============  =================  ==================  ========================================
cell            kind               place (um)          drives
==============  =================  ==================  ========================================
htree_root      BUFx12f            114.156, 1.080      the trunk (htree_trunk)
htree_centre    BUFx12f            114.156, 170.100    the bar (htree_bar)
htree_west      BUFx12f            56.430, 170.100     the gates of u_engine_0 and u_engine_2
htree_east      BUFx12f            171.828, 170.100    the gates of u_engine_1 and u_engine_3
htree_fading    BUFx12f            115.128, 49.950     four BUFx2 delay cells, then u_fading's gate
clk_top_head    BUFx12f            116.100, 1.080      the top's own tree (clk_top)
==============  =================  ==================  ========================================

The script finds everything by query. The partitions are the block
instances, their clock pins are their ``clk`` terminals, and each tap gate
is the driver of its partition's clock net. The bar ends take the x of the
engine columns' clock pins and the trunk the x of the clock pin, which
stands on the M5 track nearest the die's middle. The bar arms are
therefore 57.744 um west and 57.696 um east, 48 nm apart, and the four
engine taps differ only by that and the routing of their last few
microns. Every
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
edge, nearer the root than the engine taps (about 49 um of trunk against
about 227 um to the bar's ends), so its clock comes some 50 ps ahead of
theirs. What must
match is not the taps but the registers behind them. With each
partition's views the flow measures the mean clock arrival of its
registers behind its clock pin on the partition's own layout, one corner
a session, at an edge of no slew (``flow/scripts/partition_insertion.tcl``,
``build/slice/views/DESIGN_CORNER.insertion``), and adds what the view's
clock tree path (the middle of ``min_clock_tree_path`` and
``max_clock_tree_path``, tables over the slew at the pin) gains from there
to the slew at the pin. Up to release 1.3 the middle of the view's two
paths stood for the mean itself, which put the partitions' registers
about 9.5 ps later than flat timing finds them (runs record Speed grade).
At the slow corner the engine's registers sit 179.8 ps behind its pin and
the fading partition's 147.7 ps, so the fading tap must come about 32 ps
after the engine taps.

The script adds BUFx2 delay cells between the fading tap buffer and its
gate, one at a time, re-timing after each, and keeps the last one only if
it brings the fading registers nearer the engines'. Four cells were
needed on release 1.4's layout (three on release 1.3's). At the fast
corner the two trees scale differently (98.6 and 82.2 ps), so there the
fading registers come about 6 ps early, which the flat skew below
includes.

The top's own tree
------------------

The tree builder runs with ``-clk_nets clk_top`` alone, so it builds a tree
only below ``clk_top_head`` and leaves the H-tree as scripted. It built
56 buffers, 45 of them leaves, below ``clk_top_head`` (release 1.4: 50
and 42). The spare flops' clock pins are tied, so they are no sink of
any tree, and the balance below, the tap report and flat timing leave
them out. After
that, ``slice_cts.tcl`` compares the top's mean register arrival with the
mean over the five partitions of their registers' arrival, and inserts
BUFx2 delay cells in front of ``clk_top_head`` until the two meet. Eight
cells closed a gap of 191.7 ps to 5.5 ps by the placement estimate
(release 1.4: eight cells, 197.0 to 0.3 ps; release 1.3: five cells,
138.5 to 11.2 ps, on the views' middle). Only
then are the constraints read again with the tree marked as built, so the
port budgets count from the tree's mean arrival, and timing and hold are
repaired.

This balance is what closes hold on the links between partitions of
different insertion (gain points, input feeds and the result buses). The
partitions' port budgets assume both ends of a link within 20 ps of the
partition's mean, and the top's channel registers are balanced to that
mean before any hold buffer is added. The repair after the tree, after
global routing and after detailed routing (on the routed wires extracted
as sign-off extracts them) then added 84 hold buffers,
0.56% of the top's cell area (``make hold-share-slice``; release 1.4: 24,
0.17%; release 1.3: 68, 0.47%).

On release 1.5's routed layout flat timing finds the top's registers
10.4 ps ahead of the partitions' mean at SS and 8.1 ps at FF, inside the
20 ps that the port budgets assume for a channel register (the tap report
below, on the same measure, 11.1 and 11.3 ps; release 1.4: 10.7 and 5.9
ps flat). Release 1.3's tap report gave 34.0 and 28.9 ps, and flat timing
of its layout 26.0 and 17.0 ps.
Flat timing, which has the last word, meets setup and hold on every link
in all three modes (below).

Tap arrivals
------------

``make taps-slice TAP_STAGE=STAGE`` reports each tap's clock arrival at SS
and FF (the middle of early and late), the partitions' register arrival
behind it, and the top's registers, and fails when the four engine taps
spread over the specification's 15 ps (``TAP_SPREAD_LIMIT``). A
partition's registers are its tap plus its measured register arrival
behind the pin, as the balance counts them. This is the report on release
1.5's final layout, with extracted parasitics (``make check-taps``; ``make
handoff`` keeps it as ``build/handoff/slice/convolver_slice.taps.txt``)::

    partition      SS tap     SS regs    FF tap     FF regs
    u_engine_0     167.2      361.8       99.0      210.0
    u_engine_1     166.8      361.3       98.6      209.7
    u_engine_2     167.3      361.9       99.0      210.1
    u_engine_3     166.9      361.5       98.7      209.8
    u_fading       208.8      369.3      111.1      201.8

    SS: engine taps spread 0.5 ps (limit 15); top registers 339.5 to 373.0 ps, mean 352.0 ps, -11.1 ps from the partitions' mean ...
    FF: engine taps spread 0.4 ps (limit 15); top registers 185.4 to 219.8 ps, mean 197.0 ps, -11.3 ps from the partitions' mean ...

The four engine taps lie within 0.5 ps of each other at SS and 0.4 ps at
FF, well inside the 15 ps (release 1.4: 0.6 and 0.4 ps). The fading tap
comes 41.8 ps after the engine taps' mean at SS and 12.3 ps after it at
FF, since the fading partition's own tree is shorter than the engine's,
and its registers lie 7.7 ps after the engines' at SS and 8.1 ps ahead at
FF by this measure. The top's own registers arrive 11.1 ps (SS) and 11.3
ps (FF) ahead of the partitions' mean; flat timing, which sees every
register, gives 10.4 and 8.1 ps.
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
and skew over the clock pins of all 13,756 registers and SRAMs. It fails
on negative slack and on a missing file. The kit has one set of
extraction rules, so one parasitics file per level serves both corners.
The figures below are from release 1.5's final layouts, with spare
cells at every level (``make check-flat``), in the specification's two
modes and in the 1.1 GHz grade's functional mode (``func_1100``, 909 ps);
release 1.4's in brackets.

=========  ======  ===================  ==================  =========  =========
mode       corner  setup                hold                insertion  skew
=========  ======  ===================  ==================  =========  =========
func       SS      +105.2 (+111.2)      +23.0 (+25.3)       416.4      49.3
func       FF      +314.1 (+293.7)      +6.6 (+7.2)         233.2      41.1
func_1100  SS      +14.2 (+20.2)        +23.0 (+25.3)       416.4      49.3
func_1100  FF      +223.1 (+202.7)      +6.6 (+7.2)         233.2      41.1
shift      SS      +341.9 (+517.0)      +23.0 (+25.3)       416.4      49.3
shift      FF      +628.8 (+716.6)      +6.6 (+7.2)         233.2      41.1
=========  ======  ===================  ==================  =========  =========

Insertion is the latest clock arrival at any of these pins and skew the
spread of their arrivals, against the targets of 600 ps and 100 ps
(release 1.4: 416.7 and 44.1 ps at SS, 227.1 and 32.4 ps at FF). The
worst setup path at both grades lies inside the fading partition, in a
Doppler filter's product (``u_path_i.upper_product[0]`` to
``u_path_i.product[31]``), as in release 1.4 (there ``u_path_q``). The
worst hold path now lies in the top, from an output register to the
crossbar's accumulator (``u_output_0.tdata[30]`` to
``u_crossbar.out0_sum_q[13]``, +6.6 ps; release 1.4: inside the engines,
+7.2 ps), and so in every mode. The 110 spare flops are left out of the
clock pins, and counted. On release 1.3's layout the worst setup path was
the engines' (``coefficients[1]`` to ``product[0][24]``, +30.6 ps at
1.0 GHz), and the skew 68.3 ps.

In shift mode ``scan_en`` holds every clock gate open through its test
enable, and the timer then passes only the falling edge through the gate,
which at first left 12,725 of the clock pins (all behind gates) without a
rising clock. The flat run in shift mode therefore takes the gates' test
enables as 0, which leaves each gate to its own enable and passes both
edges. The setup slack in shift mode is that of the reset's bound, since every
register path has the 10 ns period. From release 1.4 the bound is one
functional cycle of the faster grade in shift mode (909 ps; 1,000 ps
before): +517.0 ps on release 1.4's layout, where the path from ``rst_n``
at the middle of the north edge to the synchronizer takes 392 ps at SS;
+392.8 ps against 1,000 ps on release 1.3's, whose path took about 607 ps;
+858.1 ps on release 1.2's.

Insertion at the slice's clock pin
----------------------------------

The chip feeds eight slices from its own tree and balances them at their
``clk`` pins, so what it needs of the slice is the insertion behind that
pin. Every functional port of the slice is held by one of the top's own
registers, and the port budgets count from those registers' mean arrival. That mean
is the slice's insertion delay: 352.0 ps at SS and 197.0 ps at FF, a
range of 155.0 ps over the corners (release 1.5's layout). The top's
registers spread around it from 339.5 to 373.0 ps at SS and from 185.4 to
219.8 ps at FF, and the slice's own Liberty view gives its clock pin a
tree path of 320.6 to 386.7 ps at SS and 177.8 to 224.5 ps at FF (at a
10 ps slew at the pin). Flat, the latest of all clock pins, the partitions'
registers and SRAMs included, is the insertion in the table above. The
figures come from the same hand-off as the tap report
(``make clock-excerpt``), and the chip integration document gives them
with the rest of the boundary.
