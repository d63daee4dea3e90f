Compact outline
===============

Release 1.2's die is 241.596 x 296.73 um (71,689 um2). The pockets beside
the fading partition, each about 67 x 56 um, held only part of the ingress
and crossbar regions. Release 1.3 aims at a die of at most 66,500 um2
(7% less) with the same function and engines and every target of the
specification still met (architecture, Compact outline; design review,
rows C1 to C5). The RTL is release 1.2's with the ECO's patch folded into
``rtl/partition_clock_control.v`` and nothing else. The engine's layout
does not change: its final DEF has the same checksum before and after
this release's flow changes below.

The plan was a fading strip under the engine array with the sine table
turned a quarter. Its trial route found no access to the turned table's
pins, so the fading partition fell back to the upright table's height, as
the plan provides. With the pockets back, the side strips were narrowed
instead, and the die came to 229.23 x 288.9 um (66,224.5 um2), inside
the goal.

The fading strip
----------------

Outline (review row C1). With the released 2,858 um2 of cells and macros,
a 216 x 25.92 um die with a two-row core margin (0.54 um) gives a
214.92 x 24.84 um core of 92 rows, 53.6% once placed, and 5,598.7 um2
against the locked 5,665. The state RAM stands at the east end, its pins
facing west.

The turned table (rows C2, C3). The sine table stands R270, flush with the
south edge, so that its pin edge (the left edge in R0) faces the rows:
16.5 um of rows above it, as the floorplan check measures. The placement
script puts it on the site nearest x = 60 um whose pins' centres lie on M5
tracks. Its own grid (``flow/scripts/turned_macro_grid.tcl``, after the
power grid) cut 16 of the core's M5 straps back out of the table and its
1 um halo, pin shapes too, and laid 0.12 um M5 straps on every fourth M4
stripe of each rail, set from the stripes as placed and stopped 1 um short
of the pin edge: 14 straps and 266 vias on each rail, on the table's 55
stripes of each. No core strap crosses the pin edge or its halo.

Trial route (``make trial-fading-strip``). The router's pin access found
no access point for any of the table's 75 signal pins and stopped before
global routing::

    #access points         = 33206
    #stdCellPinNoAp        = 75
    [ERROR DRT-0073] No access point for u_sine_table.u_ram/rd_out[0] (fakeram7_256x32).

The first trial had the table on the site grid in y, which put the pin
row's centres 4 nm off the M4 tracks, and the router's explanation named
pins off their layer's track (tools notes). The placement script now puts
them on M4 tracks as well as M5 tracks; the second trial found no access
point either, and the router then named only fixed metal, blockages or
neighbours shutting the pins in. The cause is the pin
geometry: each pin is a 24 nm square on M4 at the table's edge, inside the
abstract's M4 obstruction; the only via from M5 (VIA45) has a 46 nm M4
enclosure across the pin, and M4 runs along the edge, so neither a via
nor a wire in the layer's direction leaves the pin. As a diagnosis only,
OpenROAD's detailed router was given the same placed DEF: it also reported
DRT-0073, with the kit's abstract, with a scratch copy whose M4
obstruction stops 0.2 um short of the pin edge, and with one without any
M4 obstruction (the copies stayed in a scratch folder and were never used
in the design). No floorplan setting reaches that cause, so the turned
table was given up, and with it the strip and its trial's power analysis.

The floorplan check on the strip (row C5): the placed strip passes, the
turned table with 16.5 um of room at its north-facing pin edge; turned to
face the core's south edge it fails with "macro u_sine_table.u_ram faces
its pins to the core edge (0.0 um)". CI runs both (``make
check-fading-strip``).

The fading partition of record
------------------------------

With the table upright (42.0 um), the core must be at least one row band
taller than the table so that the core's M5 straps over it meet rails: the
first build with a 42.12 um core left both straps over the table cut off
from the rest of VDD, and the flow's final report stopped on it
(PSM-0069). The tap placer cut the rows above the table again with a
keep-out of its own, and any keep-out of 0.8 um or more took the rows
above a table this tall; the rows are now cut once, with a keep-out of
1 um in x and 0.6 um in y, and the tap placer takes the rows as cut (the
engine's layout is unchanged by this). Three rows then pass over the
table.

=============================  ==========================================
item                           value
=============================  ==========================================
core height                    161 rows, 43.47 um: the table (42.0 um at
                               y = 0.576), 0.6 um, three rows
core width                     placed cell and macro area 2,859 um2 at
                               54% gives 5,294 um2, over 43.47 um:
                               121.8 um, taken as 2,264 sites (122.256 um)
die                            core plus 0.54 um a side: 123.336 x
                               44.55 um, 5,494.6 um2 (goal 5,665)
sine table                     R0 on the east edge, pins facing west
state RAM                      MY in the south-west corner, pins east
pins                           ``clk``, ``frame_*``, ``gain_*`` on the north
                               edge at x = 56.2 to 67.2 um, under the top's
                               vertical channel; ``scan_*`` north at 72 to
                               112 um; ``cfg_*``, ``rst_n`` west above the
                               state RAM (24 to 43.5 um)
M5 straps                      0.12 um, 5.4 um apart a rail, as before
=============================  ==========================================

It placed at 53.8% (floorplan check) and routed with no marker. Its
global route's first routes went over on 103 edges (120 tracks), which
the router's own rounds took to 1 and then to none; after the repairs the
incremental route left 6 tracks over, which its own reroute cleared. The
tightest area after global routing was 87% of what detailed routing can
fill, beside the state RAM's pin edge.

The top
-------

Up the die: core margin 1.08, south margin 3.24, the fading partition
44.55, a channel of 12, the south engine row 103.41, the channel between
the rows 12, the north row 103.41, the north margin 8.13 and the core
margin 1.08:

    height = 2 x 1.08 + 3.24 + 44.55 + 12 + 103.41 + 12 + 103.41 + 8.13 = 288.9 um

At release 1.2's width that is 69,797 um2, over the goal. The pockets
beside the fading partition are 51.9 um wide (core edge to partition) and
58.8 um high (to the south row's keep-out) once it is 123.336 um wide, room enough for the ingress and crossbar regions alone
(1,630 and 2,034 cells), so the side strips keep only the port buffers,
repeaters and the clock tree's buffers, and narrow from 10.2 to 4.0 um:

    width = 2 x 1.08 + 2 x 4.0 + 2 x 103.518 + 12 = 229.196 um

taken as 229.23 um so that the core holds whole sites (4,205), which gives
66,224.5 um2 (the first build, at 229.196 um, routed alike). The snaps of
the partitions' origins to the tracks leave the strips 4.056 um wide on
both sides. A strip of 4 um leaves 3 um of rows beside an
engine, less than the region's 3 um lane, so the regions are the pockets
alone; the floorplan script adds a strip to its region only where the
strip is wider than its lane.

Placement. Channels came out at 11.922 um between the engine columns,
11.976 um between the rows and 12.000 um above the fading partition. The
regions hold 467 registers and 1,163 gates (ingress) and 452 registers and
1,582 gates (crossbar). Placed timing after the setup repair: +92.8 ps
setup at SS and +9.1 ps hold at FF in func (``make report-slice``).

Global route, on the final layout (after the constraint change below).
The router's pattern routes went over on 1,363 edges (6,792 tracks, 959
of them short of tracks), its first maze routes on 23 (23 tracks) and its
first extra round on 2; the next round left none, and the final
congestion report has no edge over on any layer. Earlier builds of the
same floorplan went alike (at 229.196 um: 997, 18 and 6 edges, then
none). The first maze routes by area of the floorplan (``make
congestion-slice``: 4_cts routed once without rip-up rounds)::

    First global routes of 4_cts, without rip-up: 23 gcell edges over the derated capacity
    area                                              edges  tracks
    channel above the fading partition, west end          8       8
    channel above the fading partition, east end          3       3
    channel above the fading partition                    1       1
    channel between the engine rows                      10      10
    over the partitions and elsewhere                     1       1

Each edge is one track over, and every one is horizontal. Eight lie in
one gcell row at y = 51.9 to 52.4 um, from x = 17.7 to 45.6 um: the upper
part of the west pocket, beside the west end of the channel above the
fading partition, where the ingress region's nets turn east towards the
vertical channel (feeds and configuration of ``u_engine_1`` and
``u_engine_3``); three lie at the same height in the east pocket. Ten lie
in the gcell row just above the south engine row (y = 165.9 to 166.4
um), about one every 5.4 um from x = 61 to 105 um, the pitch of the top's
M5 straps, among the gain link's registers and the engines' tap gates.
None lies at the west or east mouth of the channel between the engine
rows, where release 1.1's overflow stood, nor at the mouth of the
vertical channel. The tightest area after global routing is the west
strip beside ``u_engine_2`` (x = 3.4 to 5.7 um, y = 123 um), at 84% of
what detailed routing can fill.

The repair behind global routing took setup from +11.5 to +112.0 ps (it
also buffered 2,612 nets into and over the partitions) and put 22 hold
buffers on 9 endpoints; its incremental routes reported no overflow.

Detailed route: no marker. Sign-off's figures are in the table below.

Clock tree and supply
---------------------

The H-tree script finds the partitions, their clock pins and tap gates by
query, so it needed no change: on the new floorplan its trunk runs at
x = 114.636 um (the M5 track nearest the die's middle) up to the bar at
y = 170.268 um, the bar arms are 57.744 and 57.696 um, and the fading tap
sits 49.95 um up the trunk, nearer the root than the engine taps. It
matched the fading registers to the engines' with three delay cells
(four on release 1.2's die) and the top's registers with five. The tap
report on the final layout gives the engine taps within 0.4 ps at SS and
0.2 ps at FF (Clock tree document).

The supply mesh keeps its widths and pitches. On the shorter core the
M8 loop of the power-grid script would have put its last 2 um strap
0.26 um past the core's top edge, which the grid generator refuses; the
loop now counts a strap's offset as its lower edge. The bump grid is
derived from the layout: ``scripts/bump_sources.py`` centres a 30 um grid
on the die, moves each column onto the nearest M9 strap of its rail and
writes sign-off's source points into ``signoff/slice_bumps.toml``
(``make bump-sources``); ``make check-bumps`` fails when the committed
table and the layout part. The die is 288.9 um high, so ten rows still
fit (40 bumps a rail), not the nine of the plan's 270.3 um die. The drop
is in the table below.

Hold into the partitions' scan chains
-------------------------------------

The first whole sign-off run of the slice on this layout failed hold at FF
by 6.5 ps, on ``scan_in[21]`` into ``u_engine_1/scan_in[1]``, the first
flop of one of the engine's chains (2 of 2,926 endpoints, 7.1 ps in all),
where the flow read +3.4 ps and flat timing +2.0 ps. Such a path runs from
a scan pin on the north edge straight into a partition, and its hold is
the partition's clock, 34 ps after the top's mean at FF, against the
input's arrival at that mean. Sign-off's report and the flow's differ by
10 ps on it: sign-off's extraction gives the H-tree's trunk 6.2 ps more
delay to ``u_engine_1``'s clock, it counts the budget from another
register near the mean (169.9 against 173.2 ps), and the input buffer
reads 3.4 ps less.

A hold margin of 25 ps in place of 10 for the whole top fixed it but added
913 hold buffers (5.8% of the top's cells, against 68 and 0.47%), nearly
all on paths that sign-off passes with room. The fix kept holds only the
scan inputs 15 ps earlier in the layout flow's own reading of the
constraints (``constraints/slice.sdc``; sign-off's mode files keep the
specification's budget), so that the flow's repair pads those paths
alone. With it, the slice kept its 68 hold buffers and sign-off's hold at
FF came to +4.1 ps, its worst endpoint now the reset link into
``u_engine_1`` (``engine_rst_n[1]`` to ``u_engine_1/rst_n``); setup read
+124.4 ps (``signoff run signoff/slice.toml --only slack,electrical,clocks``).

The power rise of release 1.2
-----------------------------

Release 1.1's slice read 157.81 mW and release 1.2's 158.523 mW (runs
table of the sign-off figures at commits 74a32cc and bd86efc). The
fading partition read 9.178 mW in both, and the engine 36.173 and
36.351 mW, so four engines make the whole rise (4 x 0.178 = 0.713 mW).
The engine's layout did not change between the releases; its power
comes from its bench, which runs inside the whole top, whose clock
control release 1.2 patched.

To see which instances moved, sign-off's power check was run twice on
this release's engine layout (the same as both releases'): once from a
clone at tag ``v1.1`` and once from this release's RTL, which equals
release 1.2's patched copy (``signoff run signoff/engine.toml --only
power``). They read 36.173 and 36.351 mW, the recorded figures. From
their per-instance power reports (``power/instances.tsv``, 52,407
instances, the same in both; 2,426 moved, every one up):

=============================================  ======  ========  ========  ========
group                                          count   1.1 (mW)  1.2 (mW)  change
=============================================  ======  ========  ========  ========
scan flops (SDFH), internal power              2,317   3.3410    3.4601    +0.1191
main clock tree buffers                        92      1.1114    1.1703    +0.0589
clock gates inside the engine                  17      0.0171    0.0174    +0.0003
buffers behind those gates                     17      0.1097    0.1097    0
SRAMs and register files (Liberty part)        9       13.2223   13.2223   0
every other cell                               17,135  4.8715    4.8715    0
engine                                                 36.173    36.351    +0.178
=============================================  ======  ========  ========  ========

The groups add up to the engine's power less the 13.5 mW that the
specification sets for its nine SRAMs (1.5 mW each), which come on top in
both runs.

The activity files of the two runs differ only at the clock port, the
main tree's 92 buffers and the 2,334 clock pins behind them (the flops'
and the 17 gates'): the engine's clock runs for 469 more cycles of the
workload (8,846 against 9,315 at 1 ns, engine 0, whose activity the check
uses). A rerun of the check's own activity build in time windows put all
the extra edges between about 1,044 and 1,513 ns, in the workload's
set-up before its first sample, where release 1.1 kept engine 0's clock
stopped from about 284 to 1,513 ns and release 1.2 restarts it at about
1,044 ns. Every data pin, gate enable and macro pin toggles as before, so
the extra edges clock registers that hold their values. That the fading
gate (release 1.2's new term in the engine gates' hold, review row P1) is
what holds the gates open then follows from the RTL change, the only one
in the engines' gate; no report records the fading gate enable itself.

Targets before and after
------------------------

Release 1.2's figures are those of its clean-checkout ``make signoff``
of commit c729866 (runs record Closure, Third round). Release 1.3's are
from the clean-checkout ``make signoff`` of commit 674147b, which
rebuilt every level from an empty build folder (its final DEFs equal the
working build's byte for byte) and ran the sign-off command on each level
and our own checks on that build, in 61 minutes. Its figures equal those
of the working build's runs above, but for the idle run's cell power
(3.16 against 3.14 mW, the same 5.7%).

=================================  ===========================  ===========================  ==========================
target (the specification's)       release 1.2                  release 1.3                  run
=================================  ===========================  ===========================  ==========================
slice die area (release goal       241.596 x 296.73 um,         229.23 x 288.9 um,           sign-off ``goals`` (slice)
66,500 um2)                        71,688.8 um2                 66,224.5 um2
fading outline (goal 5,665 um2)    107.568 x 52.38 um,          123.336 x 44.55 um,          sign-off ``goals`` (fading)
                                   5,634.4 um2                  5,494.6 um2
engine outline (goal 10,760 um2)   10,704.8 um2                 10,704.8 um2 (the same       sign-off ``goals`` (engine)
                                                                layout)
utilization, engine / fading       52.5% / 55.2% final          52.5% / 55.0% final          ``make check-floorplans``
(52% / 54%)
channels (at most 12 um)           11.970 to 11.994 um          11.922 to 12.000 um          ``make check-floorplans``
setup at SS, engine / fading /     +36.2 / +50.1 / +34.7 ps     +36.2 / +53.8 / +124.3 ps    sign-off ``slack``
slice
hold at FF, engine / fading /      +8.4 / +10.4 / +7.6 ps       +8.4 / +7.3 / +4.1 ps        sign-off ``slack``
slice
flat setup SS / hold FF, func      +30.6 / +9.0 ps              +30.6 / +8.8 ps              ``make check-flat``
flat setup SS / hold FF, shift     +858.1 / +9.0 ps             +392.8 / +8.8 ps             ``make check-flat``
insertion (at most 600 ps)         410.3 ps SS, 236.3 ps FF     411.3 ps SS, 236.8 ps FF     ``make check-flat``
skew (at most 100 ps)              59.3 ps SS, 49.4 ps FF       68.3 ps SS, 60.9 ps FF       ``make check-flat``
engine tap spread (15 ps)          0.5 ps SS, 0.3 ps FF         0.4 ps SS, 0.2 ps FF         ``make check-taps``
drop, engine (0.6% each rail)      0.20% / 0.26%                0.20% / 0.26%                sign-off ``ir`` (engine)
drop, fading (0.6%)                0.24% / 0.22%                0.32% / 0.28%                sign-off ``ir`` (fading)
drop, top (2.4%)                   1.84% / 1.99%                1.92% / 1.81%                sign-off ``ir`` (slice)
drop, engine plus top (3%)         2.04% / 2.25%                2.12% / 2.07%                sum of the two
idle power (at most 15%)           5.6% running, 4.5% parked    5.7% running, 4.5% parked    ``make check-power``
full-load power (TT)               158.52 mW (engine 36.35,     158.54 mW (engine 36.35,     sign-off ``power``
                                   fading 9.18)                 fading 8.95)
SLVT share (at most 25%)           10.9% (engine 12.9, fading   11.2% (engine 12.9, fading   ``make check-slvt``
                                   2.4, top 6.2)                3.9, top 7.9)
hold buffers (under 8%)            1.54 / 1.71 / 1.89%          1.54 / 1.98 / 0.47%          ``make check-hold-share``
scan chains (at most 500 flops)    44 chains, 13,684 flops,     44 chains, 13,684 flops,     ``make check-scan-slice``
                                   longest 404                  longest 404; the top's
                                                                296 or 297
global routing overflow            none at any step             none at the end of each      the flow's global route
                                                                level's global route (first
                                                                routes over, see above)
DRC, LVS                           no judged marker, clean      no judged marker, clean      sign-off ``drc``, ``lvs``
mutants (26 of 30, 14 of 20)       engine 26/30, 19/20; fading  engine 27/30, 19/20; fading  sign-off ``mutants``
                                   29/30, 19/20; slice 25/30    29/30, 19/20; slice 25/30
                                   (open), 18/20                (open), 18/20
=================================  ===========================  ===========================  ==========================

The drop pairs are VDD / VSS. The top's worst drop is at the middle of
``u_engine_3``'s pins on VDD and of ``u_engine_0``'s on VSS. The flat
shift-mode setup is the reset's bound (Clock tree document, Flat timing).
Release 1.2's global routes were reported as free of overflow at every
step; release 1.3's first routes are not, at either level, and the
router's own rounds clear them before detailed routing.
