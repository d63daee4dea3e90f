Functional ECO
==============

Release 1.1 (commit 74a32cc) lost gain points while the engines' clocks
were parked, because an engine's gate had no term for the fading
partition's clock running (design review, row P1). The fix keeps every
engine's gate open while the fading gate is open. It is one term in
``partition_clock_control``, in the top, so it went in as a functional ECO
on the released routed slice (``eco/``, ``make eco-slice``). The
partitions, the H-tree, the clock gates and the scan chains did not change.

Release 1.3 folds the patch into ``rtl/`` and builds its layout anew, so
the ECO's patch, scripts (``flow/slice/eco.mk``,
``flow/scripts/slice_eco.tcl``) and sign-off configuration
(``signoff/slice_eco.toml``) have left the head; they stand at tag
``v1.2``, where ``make eco-slice`` and ``make signoff`` still run them.

The change
----------

In the released netlist each engine's hold is one active-low net that
feeds the engine's gate-enable register and its five drain registers. The
ECO stage finds that net by query and puts an AND of it with the fading
gate register's inverted output between it and its loads. Synthesis of the
changed logic alone gave one AND2x2 for it.

=========  ========================  ==============  ====================  ===============
engine     hold net (released)       its driver      patch cell            placed at (um)
=========  ========================  ==============  ====================  ===============
0          ``net3564``               load_slew3614   eco_engine_hold_0_1   76.518, 177.93
1          ``net1813``               rebuffer1818    eco_engine_hold_1_1   66.312, 179.55
2          ``_04723_``               _08183_         eco_engine_hold_2_1   21.060, 174.42
3          ``net3620``               load_slew3670   eco_engine_hold_3_1   151.254, 175.50
=========  ========================  ==============  ====================  ===============

Sign-off's frozen check on the result, against the released DEF::

    PASS  frozen       6 of 6 items passed, 48 s
            pass ports: 0 changes
            pass clock_tree: 0 changes
            pass placement: 0 changes
    figures: cells_added=4 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=9

The nine rerouted nets are the four hold nets, the four new nets from the
patch cells, and the fading gate register's inverted output
(``_01147_``), which gained the four patch inputs. To make room, the stage
took out the 98 fill and decap cells within 2 um and two rows of each
spot, and filler placement put 108 back around the new cells. Detailed
placement moved only the four new cells (0.8 um at most), since every
released cell was held. The router's incremental pass ended with no
violation, and the antenna check found none.

The first runs of the stage stopped in detailed placement, which failed
on all four new cells (DPL-0036). Two causes were seen. The spot, then
the middle of every pin that a new cell joins, fell inside an engine,
since the fading gate register's net spans the die; the spot now leaves
that net out. And no site was free, because the flow fills every row: the
stage took out only the FILLER cells at first, while the flow's fill list
also holds the DECAP cells, so it now takes out any cell of the flow's
fill list near the spot. With both changes the placement moved each new
cell by at most 0.8 um.

Timing through the changed logic
--------------------------------

Flow SDC (functional mode), final parasitics read for each corner, worst
path of each kind through any engine's hold net
(``make eco-slice``, ``build/eco/paths.txt``):

==========  ==========  ==============  ==============
corner      check       released (ps)   after ECO (ps)
==========  ==========  ==============  ==============
SS          setup       +120.3          +91.5
SS          hold        +162.2          +183.8
FF          setup       +541.2          +525.8
FF          hold        +70.2           +82.5
==========  ==========  ==============  ==============

The worst setup path after the ECO runs from the decoder's word counter to
engine 2's gate-enable register through its patch cell. The fading gate
register's own net lost setup slack into its clock gate's enable (+427.5
to +258.1 ps at SS) with the longer wire to the engines' channel. The
design's worst paths did not change: the flow's final report reads +31.03
ps setup and +9.01 ps hold before and after.

Checks
------

The released layout fails sign-off's RTL check against the patched RTL on
exactly the registers that the change touches, which shows that the check
sees the ECO::

    FAIL  rtl          5 of 6 items passed, 102 s
            fail registers: 24 of 1192 registers' next states differ from the RTL:
            u_clock_control.engine_drain[0][0], ... and 19 more

The ECO'd layout passes it, and passes the equivalence check against the
patched top's own synthesis::

    PASS  equiv        6 of 6 items passed, 36 s
    PASS  rtl          7 of 7 items passed, 82 s

Our own checks on the ECO'd slice, in the working tree: flat timing
+30.6 ps setup at SS and +9.0 ps hold at FF in functional mode (as
released), the tap arrivals within 0.5 ps, the top's hold buffers 1.89%
of its cell area, every one of the 44 scan chains shifting, and the
four-state reset of the patched RTL with no control output unknown. Idle
power is 5.6% of the workload's with the inputs running and 4.5% parked,
as in release 1.1. In both windows the fading partition is halted and its
gate shut, so the new term opens no engine gate there. While the fading
partition runs, an engine's gate was already open whenever frames flow.

The whole sign-off of the ECO'd slice, in the clean-checkout ``make
signoff`` of commit c729866, says SIGNOFF OPEN with 29 checks passed and
only the mutant score open (Closure record, Third round). Its deck runs on
the same 150 of the die's 750 windows as release 1.1's, and finds no
judged violation in either. Of the markers in rules that stock blocks
break too, which sign-off does not judge, the ECO adds seven in
V5.M6.AUX.2, the V5 enclosure at M6, on the new nets' vias near the patch
cells (x = 21.2, 66.4, 123.4, 124.2 (three) and 151.3 um, y = 170 to 178
um), and removes two in M4.S.5, for 43,572 markers against 43,567.

=======================================  ==============  ==============
figure (sign-off, slice)                 release 1.1     after the ECO
=======================================  ==============  ==============
setup, worst of both modes at SS (ps)    +34.7           +34.7
hold, worst of both modes at FF (ps)     +7.6            +7.6
judged DRC violations                    0               0
stock-rule DRC markers (150 windows)     43,567          43,572
LVS                                      clean           clean
drop at the engines' pins, VDD / VSS     1.83% / 1.98%   1.84% / 1.99%
power on the workload (mW)               157.81          158.52
=======================================  ==============  ==============

The power rose because each engine's own run now reads 36.35 mW against
36.17: the engines' bench runs inside the patched top, where an engine's
clock also runs while the fading partition's does. We take the extra
clock edges to fall in the workload's set-up, before its taps are
enabled, but have not traced them.
