Spare cells and metal-only ECO
==============================

Release 1.5 designs spare cells into every level, rebuilds every level
with them at 909 ps and closes both grades, adds a scripted metal-only ECO
stage, and proves the stage on a drill (architecture, Spare cells and a
metal-only ECO; design review, rows E1 to E5). The RTL, the bench, its
cases, the limits, the die, the outlines and every target stay as in
release 1.4.

Spare cells
-----------

The clusters, their count and their places are the floorplan document's
(Spare cells). A stage of its own adds them once the cells have their
global places (``flow/scripts/spare_cells.tcl``, the flow's
POST_GLOBAL_PLACE_TCL), and detailed placement legalizes them with the
rest. Its log on each level:

=======  ========  =====  =====  ==========================================
level    clusters  cells  pitch  share of the placed cell area
                          (um)
=======  ========  =====  =====  ==========================================
engine   21        273    14.5   1.11% of 2,754.4 um2
fading   17        221    14.2   1.15% of 2,148.7 um2
top      9         117    19.4   1.21% of 1,080.3 um2 (4 ``ingress``, 5
                                 ``crossbar``)
=======  ========  =====  =====  ==========================================

Every spare survives to the final layout at every level, each cluster
whole (``make check-spares``, which holds the layouts to the committed
maps in ``doc/spares``): every input on its cluster's tie net, every output
open, every flop's clock pin tied. The maps' shares of the final cell area
(without macros, taps and fill): engine 30.62 of 2,836.8 um2 (1.08%),
fading 24.79 of 2,215.2 um2 (1.12%), top 13.12 of 1,167.1 um2 (1.12%), at
least 0.8% at every level. Excerpt of the slice's map::

    cluster    x (um)   y (um)  spread (um)  cells  group
    spare_00     30.39    10.83         1.57     13  ingress
    spare_01     20.58    30.25         1.36     13  ingress
    spare_02     40.19    30.21         1.20     13  ingress
    spare_03     30.53    49.69         1.32     13  ingress
    spare_04    206.72    10.81         1.48     13  crossbar
    ...
    cells by function: inv 18, buf 9, nand2 18, nor2 18, aoi22 18, oai22 9, xor2 9, flop 9, tie 9
    spare flops (unstitched, clock pin tied): 9

Three faults came up on the way, each fixed at its cause:

* The first tie nets took their tie cell's name (``spare_00_tie``), and a
  netlist reader took the net and the cell of one name for a clash:
  sign-off's structure check stopped on the engine's netlist, and flat
  timing could not annotate the parasitics of the tie nets. The nets are
  now ``spare_NN_low``.
* The top's clock balance and tap report listed every register's clock
  pin, the spare flops' tied ones too, and the clock tree stage stopped
  (no rising clock at ``spare_00_flop_1/CLK``). They, flat timing and the
  partitions' insertion measurement now leave the spare flops out and
  count them; the insertion measurement fails on any other register
  without a rising clock. Flat timing counts 110 spare flops left out (4
  x 21 + 17 + 9), and each level's clock tree stage runs through (review
  row E1).
* CI's layout check of the placed engine found 546 spare supply pins
  unconnected at global placement, since the flow joins new cells to the
  rails only later. The stage now joins them itself; the final layouts
  came out byte for byte as before. The same check's constraint report
  lists the spare flops' clock pins as unclocked, which it now counts and
  allows for them alone.

Placement keeps the plan's rules: every top cluster inside its pocket's
region group, 8 um or more from the partitions and the core's edges. The
slice's first global routes after the tree, counted by area of the
floorplan (``make congestion-slice``), go over the derated capacity on
five gcell edges: two at the west end of the channel above the fading
partition, one in that channel, one in the vertical channel and one
elsewhere; none in a pocket (review row E5).

Scan: the partitions' floorplan check and the top's scan check name the
spare flops as unstitched spares (``unstitched spare flops: 21`` on the
engine) and still walk every chain and find every scan flop on one. With a
stitched flop left off its chain (``check_floorplan.py --fault
off_chain``: the next flop's SI takes its scan input) the check fails with
``1 scan flops on no chain``; ``make checks-faults`` and CI's floorplan
faults run it.

Release 1.5 against release 1.4
-------------------------------

Every level was rebuilt to GDS at 909 ps with its spares, from the same
partition netlists (the top's synthesis reads the partitions' new views
and gives 4,757 cells against 4,733). Figures of release 1.4 are its
clean-checkout sign-off (commit 9c25046); those of release 1.5 come from
the working build's whole sign-off runs of the six configurations and
``make checks`` on commit dddc199's layouts, and the clean-checkout
``make signoff`` of commit df5fb69 (62 minutes) gave the same figures and
byte-identical final DEFs: engine and fading SIGNOFF PASS at both grades
(29 checks), the slice SIGNOFF OPEN at both on its mutant row alone (29
passed), every own check passing.

=========================================  ==========================  ==========================
figure                                     release 1.4                 release 1.5 (spares)
=========================================  ==========================  ==========================
setup at SS, 1.0 GHz: engine / fading /    +83.0 / +103.1 / +177.2     +79.9 / +104.1 / +180.6
slice (ps)
setup at SS, 1.1 GHz: engine / fading /    +33.5 / +25.4 / +86.2       +32.2 / +18.7 /
slice (ps)                                                             +103.8
hold at FF: engine / fading / slice (ps)   +8.2 / +9.0 / +9.0          +8.9 / +6.4 / +4.8
flat, func at SS / func_1100 at SS / hold  +111.2 / +20.2 / +7.2       +105.2 / +14.2 / +6.6
at FF (ps)
insertion and skew, flat, SS (ps)          416.7, 44.1                 416.4, 49.3
insertion and skew, flat, FF (ps)          227.1, 32.4                 233.2, 41.1
top's registers against the partitions'    -10.7 / -5.9                -10.4 / -8.1
mean, flat, SS / FF (ps)
engine taps' spread, SS / FF (ps)          0.6 / 0.4                   0.5 / 0.4
utilization, engine / fading               53.1% / 54.9%               53.3% / 55.4%
cell area: engine / fading / top (um2,     2,815.2 / 2,185.0 /         2,836.8 / 2,215.2 /
sign-off's)                                1,114.9                     1,167.1
power, 1.0 GHz / 1.1 GHz (mW)              159.4 / 169.0               159.5 / 169.2
drop, engine VDD / VSS, 1.0 GHz            0.21% / 0.20%               0.21% / 0.14%
drop, fading VDD / VSS, 1.0 GHz            0.38% / 0.37%               0.28% / 0.27%
drop, top VDD / VSS, 1.0 GHz               1.92% / 1.82%               1.92% / 1.82%
drop, top VDD / VSS, 1.1 GHz               2.04% / 1.92%               2.04% / 1.92%
SLVT share: engine / fading / top /        14.8% / 3.8% / 9.8% /       12.2% / 3.3% / 10.6% /
overall                                    12.9%                       10.9%
hold buffers: engine / fading / top        1.80% / 1.70% / 0.17%       1.41% / 1.80% / 0.56%
idle share, running / parked (1.0 GHz)     5.8% / 4.7%                 6.1% / 4.8%
global route, first routes over capacity   11,268 on 5,263 / 118 on    11,606 on 5,420 / 165 on
(tracks on gcell edges): engine / fading   102 / 9,116 on 2,239        132 / 6,931 on 1,339
/ slice
global route at its end                    no overflow at any level    no overflow at any level
=========================================  ==========================  ==========================

The spares cost little. Setup moves by a few ps either way at 1.0 GHz;
at 1.1 GHz the fading partition loses 6.7 ps (+18.7 ps, on the same
Doppler filter product as before), the engine 1.3 ps. Hold at sign-off
fell on the fading partition (+6.4 ps) and the slice (+4.8 ps, a scan
input path into one of the top's reset registers, ``scan_in[2]`` to
``engine_rst_n[1]``), every one still positive; flat hold is +6.6 ps, now
in the top (``u_output_0.tdata[30]`` to the crossbar). The skew grew by
5 to 9 ps and stays far inside its 100 ps. Utilization rose by 0.2 and
0.5 points, inside the floorplan check's two. The SLVT share fell, since
the repairs chose other cells on the new placement, and so did the
fading partition's drop. The top's first global routes go over on fewer
edges than release 1.4's. No target was missed, and no setting other than
the spares' own changed.

Worst paths of release 1.5, flat over both levels (``make check-flat``).
At 909 ps the worst setup path stays inside the fading partition's
Doppler filter, a carry chain of full adders (shortened here)::

    Startpoint: u_fading/u_path_i.upper_product[0]$_DFF_P_
    Endpoint: u_fading/u_path_i.product[31]$_DFF_P_
    Corner: slow
     395.4 ^ u_fading/u_path_i.upper_product[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     471.0 v u_fading/u_path_i.upper_product[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     507.1 v u_fading/_13265_/Y (OR2x2_ASAP7_75t_L)
     ...   ten FAx1 carries, each with its INVx1
    1223.9 ^ u_fading/_13326_/Y (XOR2x2_ASAP7_75t_L)
    1224.0 ^ u_fading/u_path_i.product[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    1238.1   data required time (909 ps, 30 ps uncertainty, 51.4 ps of reconvergence credit)
      14.2   slack (MET)

The worst hold path at FF is the top's own, +6.6 ps, from
``u_output_0.tdata[30]`` to ``u_crossbar.out0_sum_q[13]``; sign-off's own
run of the slice, timed on the partitions' views, finds its worst hold at
+4.8 ps on ``scan_in[2]`` into ``engine_rst_n[1]``'s scan input.


The metal-only ECO stage
------------------------

``make metal-eco METAL_ECO_PATCH=FILE`` (``flow/metal_eco.mk``) copies a
level's released routed database into a variant of the flow's results of
its own (``metal_eco``), so that the release stays as it is, and runs
``flow/scripts/metal_eco.tcl`` on it:

* The patch gives, for each changed register pin, the gates that make its
  new function from the net now on the pin and from named signals (a
  register pin's net, with the nets that buffers repeat it on), in the
  spare functions alone. A gate of another function stops the stage at
  once, naming the gate.
* Each gate takes the nearest free spare of its function within 50 um of
  the register, or the stage stops. Its inputs leave the tie net for the
  patch's nets; a signal reaches each gate on the net of its buffer tree
  nearest the gate. The last gate drives the register's pin. No cell is
  added, removed or moved, fill included.
* Routing: the changed nets lose their wires. Every other routed net is
  made special for the session, with its wire shapes copied as special
  wires, so that the global and the detailed router take them as fixed
  shapes and route the changed nets alone. Then the copies go and those
  nets are regular again, with their own wires. The stage fails on an
  antenna violation, since a diode would change the base layers.
* The flow's final report and GDS merge then give the routed database,
  DEF, GDS, netlist and parasitics.

``scripts/eco_wires.py`` then compares the ECO's DEF with the released one:
every cell (name, master, place, orientation, status, fill included), pin
and supply net as released, and every net that the stage does not list as
changed with the released pins and wires, shape for shape. It lists the
changed nets' shapes by layer and the layers that differ, each a mask. It
was seen to fail on a layout with one unchanged net's wire moved by one
track (``net _00001_ has other wires``) and on one with a fill cell moved
by a site (``cell FILLER_0_1014 changed``); ``make drill-metal-eco``
repeats both.

The drill
---------

``make drill-metal-eco`` (``drill/drill.mk``) reproduces the drill from
committed files on a built release: INPUT_SELECT resets to input 1 for
engines 2 and 3 (``select_written[3:2]`` and ``select_effect[3:2]`` in
``slice_ingress``). The release is not changed by it.

*The copy.* The project's files are copied to a scratch copy beside the
project, so that its sign-off compares the same locked files as the
project's own. ``drill/input_select_rtl.patch`` sets the two registers'
reset value to ``4'b1100`` in the RTL, the model's reset value of
INPUT_SELECT to 0xC and the interface document's register table; the
model then writes the copy's cases anew, and two of them change
(``gain_ramps.expect``, ``reset.expect``: the design review's row E3).
The patched RTL is synthesized into the copy as the release's slice is.

*The patch.* In the released netlist each of the four registers takes
D = next AND NOT reset (an AO32 with the reset inside its terms); the
changed RTL's synthesis gives D = next OR reset. The difference at the D
pins is D_new = D_old OR reset. The plan wrote that as one INV and one
NAND2 a pin, which needs the reset active low; but the only nets of the
released netlist that carry the top's synchronous reset are the
active-high QN of its reset register (``top_rst_n``) and the buffers that
repeat it. The patch (``drill/input_select.eco``) is therefore one NOR2
(D_old, reset) and one INV a pin, both spare functions. Sign-off's
equivalence of the result with the changed RTL's netlist is its proof.

*The stage on the release's routed slice* (run on the working build of
commit dddc199)::

    u_ingress.select_written[2]$_SDFFE_PP0P_/D   gate held_n nor2   spare spare_03_nor2_2     12.39 um from the register
    u_ingress.select_written[2]$_SDFFE_PP0P_/D   gate held inv    spare spare_03_inv_2      13.39 um from the register
    u_ingress.select_written[3]$_SDFFE_PP0P_/D   gate held_n nor2   spare spare_03_nor2_1     11.31 um from the register
    u_ingress.select_written[3]$_SDFFE_PP0P_/D   gate held inv    spare spare_03_inv_1      12.15 um from the register
    u_ingress.select_effect[2]$_SDFFE_PP0P_/D    gate held_n nor2   spare spare_01_nor2_1     23.89 um from the register
    u_ingress.select_effect[2]$_SDFFE_PP0P_/D    gate held inv    spare spare_01_inv_1      24.30 um from the register
    u_ingress.select_effect[3]$_SDFFE_PP0P_/D    gate held_n nor2   spare spare_01_nor2_2     26.49 um from the register
    u_ingress.select_effect[3]$_SDFFE_PP0P_/D    gate held inv    spare spare_01_inv_2      26.19 um from the register
    Pins changed: 4; nets changed: 15
    Nets held with their wires: 9719
    Antenna violations on the routed nets: 0

Both clusters of the west pocket nearest the registers give all four of
their NOR2 and INV; distances are Manhattan, register centre to spare
centre. The 15 changed nets are the four old D nets, the eight new gate
outputs, the reset buffer net that the four NOR2 now also read
(``net3249``) and the two clusters' tie nets. The stage and the final
report took about 15 s. With a patch that needs an OR2
(``drill/no_spare_function.eco``) the stage stops at once::

    metal ECO: gate held is a or2, which no spare cell gives (spare functions: inv, buf, nand2, nor2, aoi22, oai22, xor2)

*Wires and masks* (``eco_wires.py``)::

    cells: 64376 in the ECO layout, 64376 released; pins: 229; supply nets: 2
    nets: 15 changed as the stage lists them, 9723 others with the released pins and wires
    layer  released shapes  ECO shapes
    M1                   66          73  changed
    V1                   66          73  changed
    M2                  174         212  changed
    V2                   37          57  changed
    M3                   71         132  changed
    V3                    6          27  changed
    M4                   17          59  changed
    V4                    4          10  changed
    M5                   14          15  changed
    V5                    3           0  changed
    M6                    5           0  changed
    masks changed (metal and via layers): M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6
    ECO WIRES PASS: every cell, pin, supply net and unchanged wire as released

Eleven masks change: M1 to M6 and V1 to V5; M7, V6 and everything above
stay. M1 to M4 and V1 to V4 carry the new connections. M5, V5 and M6
change because the changed nets are routed anew as a whole: the reset
buffer net's released route ran on M5 and M6, and its new one, with four
more loads, no longer does. A smaller change of masks would need the
changed nets' unchanged parts held too, which the stage does not yet do.

*Sign-off's frozen check* against the released DEF, first on a partial
run of ``slice_metal_eco`` on the copy (``--only
lock,frozen,equiv,rtl,structure,bench,gatesim,placement``)::

    pass base_layers : 0 changes
    pass placement : 0 changes
    pass pins : 0 changes
    pass pin_order : 0 changes
    pass outline : 0 changes
    pass ports : 0 changes
    pass clock_tree : 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=15

On that run equivalence with the changed RTL's netlist, the RTL check,
the bench (twelve runs on the new cases) and gate simulation passed, and
the lock failed on the two changed cases alone.

*Timing through the changed pins*, flat over both levels (``make
drill-paths``: the release's slice, then the ECO's, with the same
partitions), worst path to each D pin (ps):

==========================  ==================  ==================  ==================
pin (``u_ingress.``)        setup SS, 1.0 GHz   setup SS, 1.1 GHz   hold FF, both
                            released / ECO      released / ECO      released / ECO
==========================  ==================  ==================  ==================
``select_written[2]``       +439.7 / +375.3     +348.7 / +284.3     +44.1 / +56.5
``select_written[3]``       +439.3 / +377.5     +348.3 / +286.5     +46.7 / +55.6
``select_effect[2]``        +421.5 / +337.8     +330.5 / +246.8     +47.3 / +64.2
``select_effect[3]``        +415.4 / +331.0     +324.4 / +240.0     +50.3 / +67.6
==========================  ==================  ==================  ==================

The two gates and the 11 to 27 um to the spares cost 62 to 84 ps of setup
on paths with over 240 ps to spare; hold gains, since the reset register
now reaches the pins through the two gates. The worst paths of the whole
slice do not move: flat setup +105.2 ps (1.0 GHz) and +14.2 ps (1.1 GHz)
at SS, hold +6.6 ps at FF, before and after.

*The drill's sign-off.* The copy is signed off at both grades, one run
at a time: the engine and the fading partition, then the slice after the
ECO (``slice_metal_eco``), then the same at 1.1 GHz (``engine_1100``,
``fading_1100``, ``slice_metal_eco_1100``). The partitions come first
because their runs read the slice's RTL through their bench: on the
working build's first drill, which gave the slice the release's partition
runs, the slice's levels check failed (``build/signoff/engine/report.json
says PASS, but changed since: rtl/slice_ingress.v``), as it should, since
the drill changes that RTL. The partitions' layouts and netlists are the
release's, copied in. Sign-off lets no pending row hold the lock (``the
lock can't be left open``), so ``drill/expected_failures`` lists it, with
its cause, and ``drill/verdict.py`` requires each run to fail on exactly
that check and on no other, with every check run; ``drill/pending`` holds
the release's open mutant rows for the drill's slice configurations.

The drill's whole run on the clean build of commit df5fb69 (``make
drill-metal-eco DRILL_RECORD=1``, 55 minutes, after that build's ``make
signoff``), each run at 12 threads, one at a time:

========================  =======  ======  ===========================  ===========
configuration (the copy)  verdict  passed  failed                       open
========================  =======  ======  ===========================  ===========
``engine``                FAIL     28      lock                         --
``fading``                FAIL     28      lock                         --
``slice_metal_eco``       FAIL     27      lock, levels                 mutants
``engine_1100``           FAIL     28      lock                         --
``fading_1100``           FAIL     28      lock                         --
``slice_metal_eco_1100``  FAIL     27      lock, levels                 mutants
========================  =======  ======  ===========================  ===========

Every check ran in every run. The lock fails on the two cases that the
patched model writes anew, as it must. The slice's levels check fails
too: the copy's partition runs say FAIL, on the lock alone, and the check
needs each to say PASS. The target's verdict step, as committed at
df5fb69, expected the lock alone and so failed that run on levels; the
expected failures now name levels for the slice's runs, with that cause
(commit 7f67191), and ``make drill-verdict`` on the same reports holds each
partition run to the lock alone and each slice run to the lock and levels:
as expected, all six. The drill thus fails on two checks, not the plan's
one; both come from the copy's changed cases, and no pending row may hold
the lock.

In both slice runs the frozen check keeps the released layout (base
layers, placement, pins, pin order, outline, ports and clock tree: 0
changes each; ``nets_rerouted=15``); equivalence proves all 68 outputs
and all 1,192 registers' next states equal to the changed RTL's netlist,
and the RTL check proves 1,167 of 1,192 registers against the changed RTL
(the rest, the crossbar's accumulators, on random runs, as for the
release); the bench's twelve runs on the new cases and gate simulation
of both netlists from four starts pass; the deck's DRC and LVS pass;
timing, electrical, clocks, power and drop equal the release's: setup
+180.6 ps at 1.0 GHz and +103.8 ps at 1.1 GHz, hold +4.8 ps, power 159.5
and 169.2 mW, the top's drop 1.92% / 1.82% and 2.04% / 1.92%. The mutant
check draws the release's 30 and catches the same 25. The slice runs'
figures were recorded in the copy and now stand in ``runs/signoff.csv``
for later drills.

The slice's mutant row
----------------------

One complete run of the slice's mutant check with ``patience = 16``
(``signoff/scratch/slice_patience.toml``, which includes
``signoff/slice.toml``; ``--only mutants``, its own output folder) ended
after 152 s with the same draw and verdicts as without it: 25 of 30
caught (bar 26), 18 of 20 in control logic; one proved equivalent, one set
aside, and 24 set aside by rule and drawn again. Every one of its 52 proof
commands reads ``prlimit --cpu=20`` and every one of its 11 spread
analyses ``prlimit --cpu=21``, as without patience, although the check's
help says that patience multiplies every tool's time-out. Each survivor's
proof log is empty, the proof cut at its limit with no verdict; each
survivor's spread analysis found the change reaching beyond a RAM's idle
pins:

========  ============================================================  =========  ==========================
mutant    change                                                        proof      spread analysis
========  ============================================================  =========  ==========================
0         ``fading_write`` stuck at 1 in the fading gate's hold         no         asserted in frame 9
                                                                        verdict
                                                                        (20 s)
5         bit 1 of the constant inverted in ``b < rotate`` (engine 2,   no         asserted in frame 0
          bank 5's address)                                             verdict
26        ``engine_seen`` set, not cleared, by a write (bit 2)          no         asserted in frame 28
                                                                        verdict
29        ``prefetch`` stuck at 1 (engine 2's read launch)              no         asserted in frame 18
                                                                        verdict
30        ``engine_pending`` never cleared at a frame boundary          no         asserted in frame 26
                                                                        verdict
========  ============================================================  =========  ==========================

The proofs keep their 20 s limit whatever patience says, and the five stay
undecided: the check does not do what its help says of patience. The
rows ``slice:mutants:all`` and ``slice_1100:mutants:all`` therefore start
with 'tool:' and give this evidence. The hand-planted runs stand in:
``make check-planted-survivors`` (``scripts/planted_survivors.py``) plants
each of the five into a copy of its module, as drawn but in every
instance, and runs the bench's twelve runs with the RTL's assertions on::

    without a planted survivor: all 12 runs pass
    mutant  verdict   first failing run   planted change
         0  caught    workload            u_clock_control.fading_write stuck at 1 in the logic of fading_hold
         5  missed    -                   bit 1 of the constant 5 inverted in 'b < rotate' (bank 5's address, engine 2)
        26  missed    -                   engine_seen[2] set, not cleared, by a write to engine 2
        29  caught    idle_engine         prefetch stuck at 1 in 'prefetch || frame_valid' (engine 2's read launch)
        30  caught    reset               engine_pending never cleared at a frame boundary
    PLANTED SURVIVORS PASS

Three are caught. Two stay listed misses and weaknesses of the bench that
no run or proof closes: bank 5's address changes only in the cycles where
bank 5 gets no read enable, and the assertions judge the addresses of the
banks read; and an engine whose pending write is cleared a boundary early
shows it only while all of its taps are disabled, which no run does.
Earlier records said that the assertions catch four of the five; planted
as drawn, they catch three. The check fails when a planted survivor is not
caught (``--no-misses``, in ``make checks-faults``: ``mutant 5 is not
caught``). The RTL stays as released, so no assertion was added.

Release 1.5
-----------

Release 1.5 is commit df5fb69 (tag ``v1.5``). On its clean-checkout build,
after ``make signoff`` and the drill, the release runs (``signoff run
CONFIG --release``, 12 threads, one at a time, each into
``build/signoff/release_CONFIG``):

==================  ================================================  =======
configuration       verdict                                           minutes
==================  ================================================  =======
``engine_1100``     SIGNOFF PASS, 29 passed                           5.1
``engine``          SIGNOFF PASS, 29 passed                           4.6
``fading_1100``     SIGNOFF PASS, 29 passed                           3.6
``fading``          SIGNOFF PASS, 29 passed                           3.8
``slice_1100``      SIGNOFF FAIL, 29 passed, failed: mutants          15.1
``slice``           SIGNOFF FAIL, 29 passed, failed: mutants          15.1
==================  ================================================  =======

The release bars allow nothing open, so the slice's 'tool:' mutant rows
fail it at both grades; every other check of the slice passes. Later
commits are documents and records.
