Closure
=======

The RTL changed after the freeze for the second review's cases 2 to 6
(rows S2 to S6 of the design review): a 33-bit drift rate over a 43-bit
position, one commit per tap, a history restart on an input select change,
and gates that stop once input 0 stops. The engine came out smaller
(17,502 to 17,434 cells after synthesis) because one position register per
tap replaced two. Every level was laid out again on that RTL with the
routing fixes (Routing overflow) and the supply rework (Static drop at the
partitions' pins), and then signed off level by level.

Engine
------

The first whole run on the new layout failed one check::

    FAIL  crossings    1 of 2 items passed, 370 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: feed_restart (asynchronous) to frame_restart (clk)

The new ``feed_restart`` port had no input delay in the engine's
constraints, so it was untimed in the layout flow too. It now has the feed
ports' budget. The netlist changed with it, and the global route then
ended 1 track over on one edge at bank 4's corner (Routing overflow gives
what was tried). The detailed route has no marker.

The second whole run (``signoff run signoff/engine.toml -j 6 --record``)
says SIGNOFF PASS with 28 checks passed.

Fading partition
----------------

Its logic did not change, and its layout came out the same as before
(the same recorded figures). Its whole run says SIGNOFF PASS.

Slice
-----

A run of every check but the deck's DRC, LVS, mutants, gate simulation,
equivalence, RTL, crossings and macros (``--only``, with ``--record``)
passed all of them on the final layout, and failed only on two pending
rows that nothing failed under any more: the drop and the levels rows,
now removed. The mutant check alone, run apart, catches 25 of 30, one
short of the bar, and stands in the pending list with its reason.

=================================  ==============  ==============
figure                             before          after
=================================  ==============  ==============
setup at SS (ps)                   +123.6          +120.0
hold at FF (ps)                    +8.5            +5.5
drop at the engines' pins, VDD     4.74%           1.85%
drop at the engines' pins, VSS     5.60%           1.98%
engine's own drop, VDD / VSS       0.43% / 0.36%   0.13% / 0.14%
fading's own drop, VDD / VSS       0.24% / 0.22%   0.24% / 0.22%
global-route overflow (tracks)     3 on 3          0
mutants, all                       26 of 30        25 of 30
=================================  ==============  ==============

The slice's drop now holds its 2.4%, and each partition its 0.6%. Summed
per rail, the engine's own drop and the top's drop at its pins come to
1.98% on VDD and 2.12% on VSS, against 3%.

Mutants
-------

The new RTL brought a new draw. The engine's reaches 26 of 30, and its
pending row went. The slice's reaches 25 of 30. Its five survivors change
no output beat: three keep a partition clock gate open, one repeats window
reads, and one inverts an address bit of a word that no window reads.
Assertions in the RTL now check the gating and read rules and catch four
of them when planted by hand (Verification, RTL assertions; release 1.5's
scripted plant of the five as drawn catches three, runs record Spare cells
and metal-only ECO), but the
mutant check strips assertions, and its proofs of no change stay
undecided. The row stays open. (This record first said that the proofs
stayed undecided also with four times the usual time. The proof commands
of that run show the usual limit of 20 s of CPU, and a later run with
``patience = 16`` kept the same limit: see Second round.)

Own checks
----------

The four-state reset check first stopped on the new reads-per-frame
assertion, whose counts started unknown from a four-state start. The
counts now restart in reset (assertions only).

Sign-off from a clean checkout
------------------------------

``make signoff`` ran on a fresh clone of commit 7356f6a, with an empty
build folder and an empty home folder, from 23:53 to 01:33 UTC (100
minutes). The layouts took 12 minutes. Each level's run then went to
``build/signoff/LEVEL``::

    SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fading: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN slice (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults

The record check passed at both partitions and at the slice, so the
clean build's figures equal those recorded from the working tree's runs
within 2%. At the slice the deck's DRC ran on 150 of the die's 750
windows (53 minutes) and found nothing. Its mutant check gave the same
25 of 30 with the same survivors.

=========  ==========  ==========  ===========  ============  ===========
level      setup (ps)  hold (ps)   power (mW)   mutants       verdict
=========  ==========  ==========  ===========  ============  ===========
engine     +34.9       +8.5        36.16        26/30, 19/20  PASS
fading     +50.1       +10.4       9.18         29/30, 19/20  PASS
slice      +120.0      +5.5        157.66       25/30, 18/20  OPEN
=========  ==========  ==========  ===========  ============  ===========

Our own checks then passed on the clean build, every one of them: scan
shift through every chain of each level, the four-state reset, idle power
running and parked, SLVT, utilization, channels, flat timing in both
modes at SS and FF, tap arrivals and the hold buffers' share. The make
step of the slice's run fails, as it must for a verdict short of PASS::

    FAIL  signoff-slice   (build/checks/logs/signoff-slice.log)
    pass  check-scan-engine
    ...
    pass  check-hold-share

Release runs
------------

On the same clean build, ``signoff run signoff/LEVEL.toml --release``
says SIGNOFF PASS for the engine and for the fading partition, with 29
checks passed each. The slice's release bars allow nothing open, so its
pending mutant row keeps it from a release verdict. Its release run on
the same build (01:59 to 02:50 UTC) passed every other check and failed
on that row alone, as the bars require::

    SIGNOFF FAIL slice (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

Release 1.0 is commit 7356f6a, from which the clean-checkout run rebuilt
every layout, with the slice's mutant score open: the design is not
signed off.

Second round
============

This round took up what the first left open: the engine's global route,
which still started its detailed route 1 track over on one edge, and
the slice's mutant score.

The engine's routing
--------------------

The cause and the runs are in the record Routing overflow (The bank
corners and the datapath). Commit 52081c5 puts the banks' pin edges on
the router's gcell grid with channels of 13 gcells, sets the two rails'
M5 straps 1.8 um apart, aims global placement at 90% of routing demand
and repairs slew to 90% of its limit. The engine's global route now has
no overflow at any step, and its detailed route no marker. The RTL and
the netlist did not change.

The engine's views changed with its layout, so the slice was synthesized
and laid out again on them (4,657 cells after synthesis, 4,677 before),
as every step does when its inputs' content changes. The fading
partition's layout did not change.

=================================  ==============  ==============
figure                             first round     second round
=================================  ==============  ==============
engine setup at SS (ps)            +34.9           +36.2
engine hold at FF (ps)             +8.5            +8.4
engine hold buffers, share         1.36%           1.54%
engine drop, VDD / VSS             0.13% / 0.14%   0.20% / 0.26%
engine global-route overflow       1 on 1          0
engine clock tree path (view, SS)  about 140 ps    about 170 ps
slice setup at SS (ps)             +120.0          +34.7
slice hold at FF (ps)              +5.5            +7.6
slice drop at the engines' pins    1.85% / 1.98%   1.83% / 1.98%
engine plus top, VDD / VSS         1.98% / 2.12%   2.03% / 2.24%
flat insertion / skew at SS (ps)   359.6 / 31.6    410.2 / 59.2
flat setup SS / hold FF (ps)       +31.7 / +8.2    +30.6 / +9.0
slice power (mW)                   157.66          157.81
=================================  ==============  ==============

Two figures moved the wrong way, and both still meet their targets:

* The slice's setup slack fell from +120.0 to +34.7 ps. Its worst path is
  the top's own: from the crossbar's ``frame_delay[9]`` through the
  engines' sum and output 0's accumulator to ``acc_q[24]``, 887 ps of
  logic, most of it full adders. The slice was synthesized again on the
  engine's new views, and synthesis itself gave this path 2 ps to spare
  (5 ps before); the layout then gained less on it than on the last
  netlist. Launch and capture hang on the same branch of the top's tree,
  and sign-off credits back the common part (44.5 ps).
* The engine's own clock tree, built by the same settings on the new
  placement, came out with five levels and 109 buffers where it had seven
  and 139, and about 30 ps longer. The top's trees are delayed to match,
  so the flat insertion rose by 51 ps at SS, and the flat skew from 31.6
  to 59.2 ps; we have not traced which pins make the new spread. The
  slice's insertion at its clock pin is now 335.7 ps at SS and 191.2 ps
  at FF (Clock tree document).

The engine's drop rose from 0.13% / 0.14% to 0.20% / 0.26% with the
straps set apart, still under its 0.6%.

The slice's mutants
-------------------

The draw comes from the RTL, which did not change, so the slice's mutant
check draws the same thirty and keeps the same five survivors. We looked
at each again, for a run that could show it:

* ``fading_write`` stuck at 1 in the fading gate's hold keeps the fading
  partition clocked. Its registers change only on a configuration write
  or at a segment boundary while it runs, so extra edges change nothing.
* ``engine_pending`` never cleared keeps an engine clocked while frames
  flow. With its taps disabled, the engine records no sample and
  produces zero terms; its sample index moves on, but every window is
  read relative to it and the fill count restarts at the next enable.
* ``engine_seen`` set by a write ends an engine's gate hold a boundary
  early. That shows only where no tap of that engine is enabled or in
  effect and the fading partition does not run, and there a commit left
  waiting changes a disabled tap's delay or rate, which the next enable's
  own commit replaces.
* ``prefetch`` stuck at 1 repeats slot 0's window read in every idle
  cycle. The launch state changes only on a configuration write (which
  already launches a read) or in the frame's first three cycles, which
  the fourth cycle's read follows, and no sample is written between.
* The address bit of bank 5 in engine 2 differs only when the window's
  rotation is 6 or 7, where bank 5 is not needed and gets no read enable.

By this reading of the RTL none can reach an output, so no bench can catch
them (no proof of ours stands behind the reading); the RTL's own
assertions, which the check strips, catch four (three, when release 1.5's
script plants the five as drawn: runs record Spare cells and metal-only
ECO). The check replaces a
survivor that a proof shows to change no output, but its proofs are cut
at 20 s of CPU each. A run with ``patience = 16`` (``signoff run`` on a
scratch configuration that includes ``signoff/slice.toml``, ``--only
mutants``, its own output folder) wrote the same ``--cpu=20`` into every
proof command, so patience does not lengthen them, and the run was
stopped. The first round's note that the proofs stayed undecided with
four times the usual time was wrong in that respect: that run's proof
commands also show 20 s. The address-bit survivor changes only an idle
RAM pin, which the check sets aside for a kit RAM's pin names, but its
own analysis reported a change in the first cycle, and it stays a
survivor; we did not look into why. The row stays in ``signoff/pending``
with these reasons.

Sign-off from a clean checkout
------------------------------

``make signoff`` ran on a fresh clone of commit 74a32cc, with an empty
build folder and an empty home folder, from 04:31 to 06:18 UTC (106
minutes; the layouts took about 8). Each level's run went to
``build/signoff/LEVEL``::

    SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fading: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN slice (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults

The record check passed at every level: the clean build's figures equal
those recorded from the working tree's runs (commit 74a32cc), since the
flow repeats them. At the slice the deck's DRC ran on 150 of the die's
750 windows (56 minutes) and found nothing beyond the rules that stock
blocks break. Its mutant check gave the same 25 of 30 with the same five
survivors.

=========  ==========  ==========  ===========  ============  ===========
level      setup (ps)  hold (ps)   power (mW)   mutants       verdict
=========  ==========  ==========  ===========  ============  ===========
engine     +36.2       +8.4        36.17        26/30, 19/20  PASS
fading     +50.1       +10.4       9.18         29/30, 19/20  PASS
slice      +34.7       +7.6        157.81       25/30, 18/20  OPEN
=========  ==========  ==========  ===========  ============  ===========

Our own checks then passed on the clean build, every one of them, with
the figures of the Implementation checks document: scan shift through
every chain of each level, the four-state reset, idle power running and
parked (5.6% and 4.5%), SLVT (10.9%), utilization, channels, flat timing
in both modes at SS and FF (+30.6 ps setup, +9.0 ps hold; insertion
410.2 ps, skew 59.2 ps), tap arrivals and the hold buffers' share. The
make step of the slice's run fails, as it must for a verdict short of
PASS::

    FAIL  signoff-slice   (build/checks/logs/signoff-slice.log)
    pass  check-scan-engine
    ...
    pass  check-hold-share

CI (``.ci/run`` on a fresh clone of commit 74a32cc with an empty home
folder) passed 13 of 13 steps in 11 minutes 34 seconds.

Release runs
~~~~~~~~~~~~

On the same clean build, ``signoff run signoff/LEVEL.toml --release``
says SIGNOFF PASS for the engine (06:06 to 06:22 UTC) and for the fading
partition (06:26 to 06:38 UTC), with 29 checks passed each. The slice's
release run was not made this round: its release bars allow nothing open,
so the pending mutant row fails it by rule, as the first round's release
run showed.

Release 1.1 is commit 74a32cc (tagged ``v1.1``), from which the
clean-checkout run rebuilt every layout, with the slice's mutant score
open: the design is not signed off. Later commits are documents and
records.

Third round: release 1.2
========================

A read of release 1.1 found three faults (design review, rows P1 to P3).
P1, gain points lost while the engines' clocks are parked, is a design
fault, fixed in the top's clock control and applied to the released
routed slice as a functional ECO (record Functional ECO). P2 and P3 are
faults of the specification, now fixed in the interface. The bench gained
cases for all three, the model follows the P3 rule, and the partitions'
benches now run inside the patched top. The partitions' RTL, synthesis
and layouts did not change.

Sign-off from a clean checkout
------------------------------

``make signoff`` ran on a fresh clone of commit c729866, with an empty
build folder and an empty home folder, from 09:02 to 10:46 UTC (104
minutes). It built the released layouts, applied the ECO
(``eco-slice``), and ran the sign-off command on the engine, the fading
partition and the ECO'd slice (``signoff/slice_eco.toml``)::

    SIGNOFF PASS engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fading: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN slice (not signed off): 29 passed; open: mutants; not applicable: lock, antenna, rebuilt, faults

No copy of the locked limits stood beside that clone, so its lock check
had nothing to compare (n/a); the lock passes in the working tree, and
the release runs below checked it on the same build. The slice's run
judges the ECO'd layout against the patched RTL: its frozen check
(4 cells added, none moved or removed, 9 nets rerouted), equivalence with
the patched top's synthesis, the RTL check, the bench on the synthesized
and final netlists, timing in both modes at SS and FF, the deck's DRC on
150 of 750 windows (53 minutes, no judged violation), LVS, drop, levels
and record all pass. The record check passed at every level, so the
figures lie within 2% of ``runs/signoff.csv``. The mutant check drew the
same thirty mutants from the patched RTL and left the same five
survivors (25 of 30); the row stays in ``signoff/pending``.

=========  ==========  ==========  ===========  ============  ===========
level      setup (ps)  hold (ps)   power (mW)   mutants       verdict
=========  ==========  ==========  ===========  ============  ===========
engine     +36.2       +8.4        36.35        26/30, 19/20  PASS
fading     +50.1       +10.4       9.18         29/30, 19/20  PASS
slice      +34.7       +7.6        158.52       25/30, 18/20  OPEN
=========  ==========  ==========  ===========  ============  ===========

The engine's power rose from 36.17 to 36.35 mW because its bench now runs
inside the patched top (record Functional ECO). Both power figures were
then recorded in ``runs/signoff.csv`` from power runs with ``--record``
on the clean build.

Our own checks then passed on the clean build, every one of them, on the
ECO'd slice: scan shift through every chain of each level (the slice's 44
chains, 13,684 flops, longest 404), the four-state reset of the patched
RTL, idle power running and parked (5.6% and 4.5%), SLVT (10.9%),
utilization, channels, flat timing in both modes at SS and FF (+30.6 ps
setup, +9.0 ps hold; insertion 410.3 ps, skew 59.3 ps), tap arrivals
(0.5 ps spread at SS) and the hold buffers' share (1.89% at the top). The
make step of the slice's run fails, as it must for a verdict short of
PASS::

    FAIL  signoff-slice_eco   (build/checks/logs/signoff-slice_eco.log)
    pass  check-scan-engine
    ...
    pass  check-hold-share

CI (``.ci/run`` on a fresh clone of commit 437e3d3 with an empty home
folder) passed 13 of 13 steps in 11 minutes 18 seconds. Its function step
now applies the ECO's patch first and runs sign-off's function checks on
the patched RTL.

Release runs
~~~~~~~~~~~~

On the same clean build, with a copy of the locked limits beside the
clone so that the lock check ran, ``signoff run signoff/LEVEL.toml
--release`` says SIGNOFF PASS for the engine (10:48 to 11:02 UTC) and
for the fading partition (11:02 to 11:16 UTC), with 29 checks passed
each. The ECO'd slice's release run (11:16 to 12:11 UTC) passed every
other check, lock and frozen among them, and failed on its pending mutant
row alone, since the release bars allow nothing open::

    SIGNOFF FAIL slice (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults

Release 1.2 is commit c729866 (tagged ``v1.2``), from which the
clean-checkout run rebuilt every layout and applied the ECO, with the
slice's mutant score open: the design is not signed off. Later commits
are documents and records, and three make rules that the run does not
use: the slice's picture is drawn from the ECO'd layout, the ECO stage
runs again after a restart of the slice's flow, and the hand-off's make
include comes after the ECO's. CI on a fresh clone of commit ca3e0e5,
which holds all three, passed 13 of 13 steps in 13 minutes 9 seconds,
and ``make handoff`` and ``make checks-faults`` passed in the working tree
on the ECO'd slice (every own check failing on its spoiled input, as it
must).

Fourth round: release 1.3
-------------------------

Release 1.3 is the compact outline (record Compact outline): release
1.2's RTL with the ECO's patch folded in, the fading partition of
123.336 x 44.55 um and the slice of 229.23 x 288.9 um (66,224.5 um2,
within the release's goal of 66,500). ``make signoff`` on a clean clone
of commit 674147b, with an empty build folder and home and a copy of the
locked limits beside the clone, rebuilt every level to GDS (final DEFs
equal to the working build's, byte for byte) and ran the three sign-off
runs and our own checks in 61 minutes::

    SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fading: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN slice (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults

Every own check passed. On the same build the release runs
(``--release``) say::

    SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fading: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL slice (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

The slice's mutant row is the one open item, with the same draw and
survivors as in release 1.2 (Verification, Coverage and mutants). Release
1.3 is commit 674147b, tagged ``v1.3``; it is not signed off. CI on a
fresh clone of that commit passed 15 of 15 steps. Later commits are
documents, records and one planted fault of ``make checks-faults``.


Fifth round: release 1.4
------------------------

Release 1.4 is the 1.1 GHz speed grade on release 1.3's compact outline
and RTL (record Speed grade): synthesis and the layout flow build every
level for 909 ps, and each level is signed off at both grades on the
same GDS, in six configurations. ``make signoff`` on a clean clone of
commit 9c25046, with an empty build folder and home and a copy of the
locked limits beside the clone, rebuilt every level to GDS (final DEFs
equal to the working build's, byte for byte) and ran the six sign-off
runs, each grade's partitions before its slice, and our own checks, in
82 minutes::

    SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS engine_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fading: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fading_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN slice (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN slice_1100 (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults

Every own check passed, the bump check and the idle check at 0.909 ns
among them, and every figure equals that of the working build's runs
(the whole ``--record`` runs of the six configurations). The slice's
mutant row is the one open item at both grades, with the same draw and
survivors as in releases 1.2 and 1.3 (Verification, Coverage and
mutants). CI on a fresh clone of commit 409cb27 (documents on top of the
release) passed 18 of 18 steps; on commit de90209, before the fix of the
partitions' register arrival on a placed stage, it failed the slice's
synthesis on the placed partitions and the two early checks behind it.

The release runs (``--release``) on the same build, one at a time, the
1.1 GHz grade's partitions before the 1.0 GHz grade's, so that each
1.0 GHz partition report is the newer one when ``slice_1100`` reads its
own grade's (row G4)::

    SIGNOFF PASS engine_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fading_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fading: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL slice_1100 (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

``slice_1100``'s release run came after ``engine``'s and ``fading``'s,
whose reports were the newer ones on the same GDS (22:09 against 22:01
for the engine's), and it read its own grade's: its levels check names
``build/signoff/engine_1100/report.json`` and
``build/signoff/fading_1100/report.json``, and its power counts each
engine at 38.69 mW and the fading partition at 9.556 mW, the 1.1 GHz
runs' figures (row G4). It fails on its open mutant row alone, as the
release bars require of an open item. The slice's 1.0 GHz release run
then said::

    SIGNOFF FAIL slice (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

So every release bar holds but the slice's mutant row at both grades. Release 1.4 is commit 9c25046, tagged ``v1.4``;
it is not signed off. Later commits are documents and records.
