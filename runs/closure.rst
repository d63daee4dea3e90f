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
of them when planted by hand (Verification, RTL assertions), but the
mutant check strips assertions, and its proofs of no change stay
undecided, also with four times the usual time. The row stays open.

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
