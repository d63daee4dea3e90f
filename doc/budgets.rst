Partition port budgets
======================

Every port of a partition (the tap engine and the fading partition) ends at
a register inside the partition, and every link between two partitions
passes a register in the top's channel. A link is therefore two paths of
one cycle each: from a partition register to the channel register, and from
the channel register to a register of the next partition. Each of these
paths is split between the partition, the wire with its repeaters, and the
top's channel register, and the budgets below fix the shares so that each
side can be closed on its own.

Setup
-----

The budget counts from the mean clock arrival at the partition's
registers. The top balances its channel registers to that same mean
(Clock tree in the specification), so both ends of a link see nearly the
same clock edge, and the difference is an allowance of its own.

=====================================================  ======  =======
share of the 1,000 ps period                           share   ps
=====================================================  ======  =======
partition: port to edge register, or register to port  30%     300
wire and repeaters between the pin and the channel     40%     400
top's channel register (clock to output or setup)      15%     150
clock latency between the two sides                    12%     120
clock uncertainty                                      3%      30
=====================================================  ======  =======

The partition's SDC holds it to its 30%: every input and output gets a
delay of 67% of the period (670 ps) against the clock, and the 30 ps of
uncertainty come on top. An input path inside the partition (port buffer
and wire to the edge register, with its setup) may thus take 300 ps, and
so may an output path (clock to output and the wire to the pin). The
outside 67% cover up to about 250 um of M6 and M7 with repeaters in the
channels, the channel register's own timing, and a channel register whose
clock comes up to 120 ps early or late against the partition's mean. Both
modes use the same shares, so in shift mode at 10 ns the scan ports see
6,700 ps outside.

The engines' result buses cross the neighbouring engine to the crossbar,
but their first register stands in the channel beside the east edge, so
the wire within one link stays short. The gain bus goes from the fading
partition's north edge to one register in the trunk channel, and from
there to the four engines' south edges.

The 1.1 GHz grade (909 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The partitions' SDCs give every port 67% of the period outside, so at
909 ps the outside is 609 ps, the 30 ps of uncertainty stay 30 ps, and
the partition keeps 270 ps for a port path (29.7% of the period). The
grade's sign-off configurations hold the partitions to 609 ps
(``input_ns`` and ``output_ns`` of 0.609 ns). Not every share scales with
the period: some are cell and tree delays that stay what they are.

=====================================================  =========  =========  ================
share                                                  1,000 ps   909 ps     held as
=====================================================  =========  =========  ================
partition: port to edge register, or register to port  300        270        share (30%)
top's channel register (clock to output or setup)      150        150        picoseconds
clock latency between the two sides                    120        120        picoseconds
wire and repeaters between the pin and the channel     400        339        the rest
clock uncertainty                                      30         30         picoseconds
=====================================================  =========  =========  ================

The channel register's own timing and the clock allowance are cells and
tree, which a shorter period does not speed up, so the wire share takes
the cut: 339 ps at 909 ps, which still covers the longest links of this
floorplan (the feeds from the west pocket, about 300 um) with their
repeaters (the links' slack below). The hold budgets (``-min`` of 10 and
-20 ps, below) are picoseconds and hold at both grades, and so do the
top's own port delays, 400 ps in and 500 ps out: the specification gives
them in picoseconds, and at 909 ps they leave the top 479 and 379 ps
inside, against 570 and 470 ps at 1,000 ps. The scan ports' 30% share
scales with the shift period, which both grades keep at 10 ns.

The hand-off gives each partition's budgets for both grades as SDC files
of their own (``tap_engine.budgets.func.ss.sdc`` and
``tap_engine.budgets.func_1100.ss.sdc``, and so on; integration
document).

Hold
----

Hold is counted at the fast corner from the same mean arrival. The top's
channel register is taken to be at most 20 ps off the partition's mean,
since the top balances it to that mean and sign-off holds registers on port
paths to 30 ps of it.

=======================  =====================================================  ======
budget                   derivation                                             ps
=======================  =====================================================  ======
input ``-min``           clock to output 20, wire 10, top clock 20 ps early     10
output ``-min``          hold time 10, top clock 20 ps late, wire 10 off        -20
=======================  =====================================================  ======

So an input may change 10 ps after the partition's mean clock edge, and an
output must hold for 20 ps after it. Edge registers that the partition's
own tree clocks late get hold buffers on their input paths, which the flow
adds after the clock tree.

Links on the final layout
-------------------------

Every link has the same split, so what tells one link from another is how
much of its cycle is left once both sides are built. ``make link-slack``
times the whole slice flat, as ``make flat-slice`` does, in functional
mode, and reports the worst setup and hold slack of the paths through each
link's partition pins; ``make link-slack LINK_MODE=func_1100`` does the
same at 909 ps. These figures come from release 1.4's final layouts, at
both grades (hold does not depend on the period, so it is given once).

=============  =================  ====  ==============  =========  =========  =========  =========  ========  ========
link           direction          pins  partition's     setup SS   setup FF   setup SS   setup FF   hold SS   hold FF
                                        share (ps)      1.0 GHz    1.0 GHz    1.1 GHz    1.1 GHz
=============  =================  ====  ==============  =========  =========  =========  =========  ========  ========
feed           top to engines     140   300 / 270, 10   +270.9     +629.0     +179.9     +538.0     +163.1    +70.8
configuration  top to engines     172   300 / 270, 10   +273.5     +643.6     +182.5     +552.6     +145.5    +61.2
gain points    top to engines     148   300 / 270, 10   +641.8     +805.4     +550.8     +714.4     +93.0     +32.0
results        engines to top     176   300 / 270, -20  +370.3     +684.2     +279.3     +593.2     +133.7    +60.6
frame marks    top to fading      2     300 / 270, 10   +547.7     +767.3     +456.7     +676.3     +152.4    +63.9
configuration  top to fading      43    300 / 270, 10   +652.1     +815.0     +561.1     +724.0     +76.3     +34.2
gain points    fading to top      37    300 / 270, -20  +258.8     +637.4     +167.8     +546.4     +224.2    +99.6
reset          top to partitions  5     300 / 270, 10   +563.1     +777.0     +472.1     +686.0     +85.2     +29.0
=============  =================  ====  ==============  =========  =========  =========  =========  ========  ========

The partition's share is its part of the period for setup at each grade
and its hold budget (the ``-min`` of the port's delay); the outside takes
the other 670 or 609 ps. Every link closes with room on both sides at both
grades. The tightest in setup are the gain points leaving the fading
partition, with 167.8 ps at SS and 909 ps, and the feeds into the
engines, whose registers stand in the west pocket up to about 300 um
from the engines' west pins (179.9 ps). Hold is least on the reset into
the partitions (+29.0 ps at FF) and on the gain points into the engines
(+32.0 ps), the links between partitions of different insertion that the
specification (Clock tree) expects to fail hold first; on release 1.3's
layout they had +10.1 and +11.6 ps. The top's own registers come out
10.7 ps (SS) and 5.9 ps (FF) ahead of the partitions' mean on this layout
(flat timing; Clock tree document), inside the 20 ps that the hold budget
assumes (release 1.3: 26.0 and 17.0 ps flat).

Clock latency of each side
--------------------------

Each side's latency enters only through the mean arrival. Before the
partition's clock tree is built the budgets count from the ideal clock
(``-clock clk``). Once it is built, sign-off's procedure ``at_mean_arrival``
adds the register nearest the mean as ``-reference_pin``, so every port
delay counts from the partition's own mean latency, whatever its insertion
delay. The top's tree places its channel registers at that same mean, so
the 120 ps allowance covers only their difference, never the insertion
delay itself.

The routed partitions give the top these mean arrivals, from the clock pin
to the registers, as sign-off measures them:

=============  ========  ========  =============
partition      SS (ps)   FF (ps)   skew (ps)
=============  ========  ========  =============
tap engine     194.8     104.9     10.1
fading         160.1     87.7      7.5
=============  ========  ========  =============

For the same arrival at their clock pins, the fading partition's registers
are thus clocked 35 ps (SS) and 17 ps (FF) before an engine's. These are
sign-off's figures for release 1.4's partitions, with the BUFx4 driver at
the clock pin that their constraints give; the top's balance counts the
partitions' own measure of the same mean at an edge of no slew, without
that driver (179.8 and 98.6 ps for the engine, 147.7 and 82.2 ps for the
fading partition; Clock tree document).

Scan enable
-----------

``scan_en`` has the same budget as the other inputs in both modes. In
functional mode it is held at 0, and in shift mode its paths have the
10 ns period. The layout flow's own SDC leaves it free at 1 GHz, so that
the shift paths get hold repair, and gives the paths from ``scan_en`` ten
cycles there, as in shift mode. Without that, its buffer tree to some
2,400 scan enables had to fit in the 300 ps of a functional input.

Drivers and loads
-----------------

Every input is driven by a BUFx4 of the kit, the clock included, and every
output carries 5 fF: one repeater or register input and a few microns of
wire to it in the channel.
