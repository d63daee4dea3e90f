Speed grade
===========

Release 1.4 closes the same slice at 1.1 GHz (909 ps in functional mode,
275 MS/s at one sample per four cycles), and signs off the
specification's 1.0 GHz grade on the same GDS (architecture, Speed grade
1.1 GHz; design review, rows G1 to G5). Every other target stays as the
specification gives it. The RTL, the bench and its cases do not change.

The grade's sign-off
--------------------

Each level has a configuration of the grade, ``signoff/engine_1100.toml``,
``signoff/fading_1100.toml`` and ``signoff/slice_1100.toml``. Each
includes its level's locked limits directly, times the functional mode
from a mode file of its own (``constraints/LEVEL_func_1100.sdc``, which
sets 909 ps and sources the level's SDC), keeps the shift mode at 10 ns,
and carries a goal on ``period_ns`` of at most 0.909. The partitions'
port budgets are stated for 909 ps (67% outside: 609 ps; the port budgets
document). The design files keep the 1.0 ns clock, so the 1.0 GHz grade's
target check holds; the grade's ``[power] workload`` runs the bench with
``+period_ns=0.909`` ahead of the period that sign-off adds (the bench
reads the first), so its power and drop are the grade's. Both slice
configurations name their own grade's partition reports (``report`` in
each ``[[macro]]``), and ``slice_1100`` has its own pending row for the
listed mutant miss, with the same reason.

The slice's reset bound was a literal 1,000 ps. It is now one functional
cycle from the clock period: the mode's period in functional mode, and in
shift mode the functional period that the shift mode file names (909 ps,
the faster grade's, so the bound there tightens from 1,000 to 909 ps).

``signoff validate`` reads all six configurations. On release 1.3's
layout, ``signoff run signoff/CONFIG.toml --only timing`` of each grade
configuration ran every timing check and failed only ``slack`` (below).
A scratch copy of ``engine_1100`` whose functional mode reads the
1.0 GHz mode file, run with ``--only timing,goals`` on release 1.3's
engine layout, fails its period goal (``fail period_ns: 1 (at most
0.909)``, setup +36.2 ps as release 1.3's), and so does the same copy on
release 1.4's layout (setup +83.0 ps); the die-area goal reads no figure
in such a partial run. The copies stayed in the build folder.

The gap on release 1.3's layouts
--------------------------------

Release 1.3's routed layouts, timed at 909 ps without a new layout
(sign-off's ``--only timing`` of each grade configuration, and ``make
flat-slice FLAT_MODES=func_1100 FLAT_ENDPOINTS=0`` on the same files):

=========  ==================================  ==================  ==========
level      setup at SS                         endpoints missing   hold at FF
=========  ==================================  ==================  ==========
engine     -54.8 ps, ``coefficients[1]`` to    176 of 5,876        +8.4 ps
           ``u_interpolate_i.product[0][24]``
fading     -37.2 ps, ``u_path_i.sample[9]``    63 of 6,579         +7.3 ps
           to ``u_path_i.upper_product[22]``
slice      +33.3 ps on the partitions' views;  5 of 5              +4.1 ps
           the views' own minimum period
           fails by 64.0 ps at each
           partition's clock pin
flat       -60.4 ps (TNS -23,533 ps)           886                 +8.8 ps
=========  ==================================  ==================  ==========

``scripts/path_classes.py`` sorts the flat endpoints by class:

=======================  =========  ==========  ============================================================
class                    endpoints  worst (ps)  worst path
=======================  =========  ==========  ============================================================
engine interpolator      376        -60.4       ``coefficients[1]`` to ``u_interpolate_i.product[0][24]``
engine complex gain      292        -59.7       ``slot_gain_q[1]`` to ``u_complex_gain.product_qq[22]``
engine other             148        -49.1       ``config_address[5]`` to a history bank's read gate
fading Doppler filter    64         -42.0       ``u_path_i.sample[9]`` to ``u_path_i.upper_product[22]``
fading other             6          -13.1       ``u_noise.state[0]`` to ``u_noise.noise_i[14]``
crossbar accumulation    0          --
top other                0          --
links                    0          --
ports                    0          --
=======================  =========  ==========  ============================================================

Every failing path lies inside a partition, each engine's four copies
alike (204 endpoints each). The worst engine path is a ripple of seven
LVT full adders (``FAx1``, 31 to 45 ps each) behind the 16 x 9 multiply's
partial products; the flow had left it there because it met 1.0 GHz.
The top's own classes, the crossbar's slot sums among them, had room on
this layout, but the top is synthesized and laid out again on the new
engine views (row G2).

Targets at 909 ps: the engine's own run at least +6 ps, since its worst
class reads 5.6 ps worse flat (row G1); flat timing at least 0 at SS; each
other level at least 0. Tree work counts only for the skew that a path's
own launch and capture see; every failing path's launch and capture sit
on the same partition's tree.

First attempt: synthesis and layout at 909 ps
---------------------------------------------

The cause of every class is the same: the netlist and the flow's repairs
were built for 1,000 ps. Synthesis maps for the clock it is given (its
estimate of the layout met 1,000 ps with 4 ps to spare in the engine), and
the flow's repair stops once the clock is met. The flow SDCs' default
period is now 909 ps (``constraints/LEVEL.sdc``), so synthesis and the
layout flow build for the faster grade, and the mode files time the same
layout at 1,000 ps for the specification's grade.

- Synthesis of the engine at 909 ps: 17,854 cells, 4,979.3 um2 (1,000 ps:
  17,443 and 4,939.1 um2, +0.8%); its estimate met 909 ps with 2 ps. The
  fading partition: 2,915 um2 of cells placed, against 2,921 um2 before.
  The slice, synthesized at 909 ps with its late derate of 1.30 for
  synthesis kept: 4,742 cells, 25,014.5 um2, met by the estimate with
  9 ps (4,738 cells, 25,006.8 um2 and 1 ps on the final constraints,
  below); its latest path is still the crossbar's slot sum into
  ``u_output_0.acc_q[24]``, built of fast adders.
- Sign-off's timing at 909 ps on that layout: engine +27.6 ps, fading
  +25.4 ps, the slice +103.5 ps on the new views, flat +20.2 ps at SS.
  Every class met its target at the first attempt, with cells alone
  (sizing and Vt within each level's cap): the engine's SLVT share is
  14.8% on the final layout (``make check-slvt``; release 1.3: 12.9%). No RTL change was needed; no placement or clock
  change was made for setup.
- One electrical miss in the engine: one net driving the write masks of
  two banks (64 pins, an ``INVx13``) came out at 336.8 ps of slew against
  the 320 ps limit once routed, 5% over, at a slew margin of 10% for the
  repair on estimated wires. The margin is now 20%
  (``flow/engine/config.mk``), and with it the engine reads +33.5 ps at
  909 ps and no electrical miss.

The slice's derate margin for synthesis, derived again at 909 ps: it
stands for what synthesis does not see, the wires round the partitions
and the channel registers' placement, and the margin that it needs is
what the routed top loses against synthesis' estimate. Synthesis at a
late derate of 1.30 met 909 ps by 1 ps, so it saw each of the top's
paths 24% slower in cells than the layout's 1.05 does; the routed top
then read +65.4 ps (the flow's extraction) and +86.2 ps (sign-off, on the
views), so at 909 ps the top keeps 7.2 to 9.5% of the period over its
estimate. A smaller margin would give that slack back to synthesis,
which builds slower adders where it has time (release 1.2's rebuild:
887 ps of ripple adders, row G2), for cells that the top's 9.8% SLVT
share and 0.17% of hold buffers do not need to save. The margin was kept
at 1.30. The crossbar's slot sums are not among the 123 flat endpoints
under +40 ps at 909 ps.

The final layout at 909 ps
--------------------------

Flat timing of the final layouts at 909 ps (``make flat-slice``), the
endpoints under +40 ps by class:

=======================  =========  ==========  ============================================================
class                    endpoints  worst (ps)  worst path
=======================  =========  ==========  ============================================================
engine interpolator      24         +30.8       ``coefficients[39]`` to ``u_interpolate_q.product[4][24]``
engine complex gain      48         +29.9       ``slot_gain_i[4]`` to ``u_complex_gain.product_qi[31]``
engine other             0          --
fading Doppler filter    45         +20.2       ``u_path_q.sample[3]`` to ``u_path_q.lower_product[22]``
fading other             6          +24.9       ``u_noise.middle_state[16]`` to ``u_noise.noise_i[13]``
crossbar accumulation    0          --
top other                0          --
links                    0          --
ports                    0          --
=======================  =========  ==========  ============================================================

The worst flat path at 909 ps, in the fading partition's Doppler filter
(excerpt of ``func_1100.rpt.slow.max`` of ``make flat-slice``; ps)::

    Startpoint: u_fading/u_path_q.sample[3]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_fading/u_path_q.lower_product[22]$_DFF_P_
      (launch clock: H-tree, fading tap delay, the fading partition's tree)
      38.6  337.9 ^ u_fading/clkbuf_leaf_0_clk/Y (BUFx12f_ASAP7_75t_R)
      57.8  395.7 ^ u_fading/clkbuf_leaf_3_clk/Y (BUFx12_ASAP7_75t_R)
       1.9  397.6 ^ u_fading/u_path_q.sample[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
      53.2  450.7 v u_fading/u_path_q.sample[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
      ... (the Doppler filter's product: 23 more cells)
      23.2 1179.8 ^ u_fading/_21700_/Y (OAI21x1_ASAP7_75t_L)
      29.8 1209.5 ^ u_fading/_21701_/Y (AO32x1_ASAP7_75t_L)
       0.0 1209.6 ^ u_fading/u_path_q.lower_product[22]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
           1209.6   data arrival time
      (capture clock: the same tree)
      46.7 1242.3 ^ u_fading/clkbuf_leaf_13_clk/Y (BUFx12_ASAP7_75t_R)
       1.5 1243.8 ^ u_fading/u_path_q.lower_product[22]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
     -30.0 1213.8   clock uncertainty
      44.9 1258.7   clock reconvergence pessimism
     -28.9 1229.8   library setup time
           1229.8   data required time
             20.2   slack (MET)

The worst path of the engine's own sign-off run at 909 ps
(``engine_1100``, ``timing/func/SS/setup.rpt``, excerpt; ns), in the
complex gain::

    Startpoint: slot_gain_i[4]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_complex_gain.product_qi[31]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
      (launch clock: the engine's own tree)
        36   22.0825    0.0434    0.0498    0.2076 ^ clkbuf_leaf_62_clk/Y (BUFx10_ASAP7_75t_R)
                        0.0437    0.0021    0.2097 ^ slot_gain_i[4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
         1    0.6879    0.0201    0.0524    0.2620 ^ slot_gain_i[4]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
         6    3.7159    0.0176    0.0224    0.2844 ^ rebuffer821/Y (BUFx3_ASAP7_75t_SL)
         1    1.1403    0.0122    0.0206    0.3050 ^ _21409_/Y (AND2x2_ASAP7_75t_SL)
      ... (the complex gain's product: 22 more cells)
         2    1.1659    0.0148    0.0246    0.9792 v _35243_/Y (AO21x1_ASAP7_75t_SL)
         1    0.5265    0.0109    0.0084    0.9876 ^ _35244_/Y (INVx1_ASAP7_75t_SL)
         1    0.5182    0.0179    0.0267    1.0143 ^ _35255_/Y (AO331x1_ASAP7_75t_SL)
                        0.0179    0.0000    1.0144 ^ u_complex_gain.product_qi[31]$_DFFE_PP_/D (SDFHx3_ASAP7_75t_R
                                            1.0144   data arrival time
      (capture clock: the same tree)
        38   17.4919    0.0355    0.0404    1.0881 ^ clkbuf_leaf_66_clk/Y (BUFx10_ASAP7_75t_R)
                        0.0356    0.0006    1.0888 ^ u_complex_gain.product_qi[31]$_DFFE_PP_/CLK (SDFHx3_ASAP7_75t
                                 -0.0300    1.0588   clock uncertainty
                                  0.0167    1.0755   clock reconvergence pessimism
                                 -0.0276    1.0478   library setup time
                                            0.0335   slack (MET)

The engine's worst class reads 3.6 ps worse flat (+29.9 ps) than in the
engine's own run (+33.5 ps), inside the 6 ps that row G1 allows for.

Hand-off fault: hold correlation
--------------------------------

Release 1.3's flow read hold on the links into the partitions about 10 ps
better than sign-off, and padded only the scan inputs for it (15 ps in the
flow's reading of the constraints). The comparison is now made endpoint by
endpoint: ``flow/scripts/hold_endpoints.tcl`` lists every hold endpoint at
the fast corner as the flow reads a stage, and
``scripts/hold_correlation.py`` joins the list with sign-off's facts at FF
(``timing/func/FF/sta.tsv``), by class. On the first 909 ps layout (before
the fix, with the padding):

==============================  ====  ==================  ==================  ===================
class (hold at FF)              ends  global route: gap   final, the flow's   flow session with
                                      mean / largest      extraction: gap     sign-off's SPEF
==============================  ====  ==================  ==================  ===================
top internal                    2198  -0.4 / +40.9 ps     -0.9 / +8.6 ps      -1.4 / +5.7 ps
links into partitions from the  510   +25.4 / +56.4 ps    +6.2 / +12.8 ps     0.0 / +0.1 ps
top
links into partitions from the  40    +12.2 / +33.4 ps    -10.4 / -7.1 ps     -15.0 / -14.9 ps
ports (scan inputs)                                                           (the padding)
from the partitions             174   -12.1 / +7.5 ps     -5.9 / 0.0 ps       0.0 / +0.1 ps
==============================  ====  ==================  ==================  ===================

A gap above 0 means the flow reads hold better than sign-off. The flow's
session with sign-off's own SPEF reads the links as sign-off does, with
both corners loaded, so neither the corners in one session, the derates
nor the reference register are the cause: the wires are. At the global
route, where the flow's last hold repair ran, the partitions' clock pins
arrive 11.7 ps earlier on the mean than in sign-off's extraction (the
H-tree's trunk and bar, on M6 and M7 with a double-width rule, priced by
layer values) and the top's registers 7.9 ps later, which together make
the links into the partitions 25 ps too good. The flow's own final
extraction leaves out the kit's via resistances, since the technology
LEF gives the cut layers none (sign-off sets 17.2 ohm a cut on V1 to V3,
11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9), which still
leaves 6 ps on the links.

The fix, at that cause: the slice repairs hold once more behind detailed
routing, on the routed wires extracted exactly with the kit's via
resistances (the router's repair on extracted wires, a hook of the tools'
make include, ``ROUTED_HOLD_MARGIN`` = 5 ps in ``flow/slice/config.mk``),
which routes what it changes and extracts again; the final report
extracts with the same via resistances. The scan inputs' padding is
dropped. On the final layout the flow's final extraction reads the links
into the partitions 2.7 ps better on the mean (8.3 ps at most) and the
scan inputs 3.7 ps worse, and the routed repair's exact extraction found
every endpoint at +6.3 ps or more, over its margin, so it added no cell.
To see the round act, it was run once more on a scratch copy of the
slice's global route with a margin of 15 ps: it found 40 endpoints under
it, resized 24 cells and added 99 hold buffers, routed them with no
marker left, and its extraction then read every endpoint at +15.2 ps or
more with setup unchanged (+65.4 ps); that copy is not the release's
layout.

Sign-off's slice hold at FF before and after, worst endpoints:

====================================  =============================================  ===================================================
run                                   worst                                          worst link into a partition
====================================  =============================================  ===================================================
release 1.3 (1.0 GHz, with padding)   +4.1 ps, ``engine_rst_n[1]`` to                the same
                                      ``u_engine_1/rst_n``
first 909 ps layout, with padding,    +8.1 ps, top scan shift                        +10.7 ps, ``scan_in[22]`` to ``u_engine_1/scan_in[2]``;
no routed repair                      (``tdata[27]`` to ``tdata[24]``)               from the top +18.3 ps, ``u_engine_2/gain_valid``
final, routed repair, no padding      +9.0 ps, ``scan_in[18]`` to                    from the top +25.9 ps, ``engine_rst_n[0]`` to
                                      ``u_engine_0/scan_in[6]``                      ``u_engine_0/rst_n``
====================================  =============================================  ===================================================

Hand-off fault: the top's register tree against the budgets
-----------------------------------------------------------

The port budgets take a channel register to be at most 20 ps off the
partition's mean arrival, and release 1.3's tap report gave the top's
registers 34.0 ps (SS) and 28.9 ps (FF) ahead. Flat timing now also gives
the mean register arrival of the top and of each partition (the middle of
early and late, as the budgets count it). On release 1.3's final layouts
it reads the top's registers 26.0 ps (SS) and 17.0 ps (FF) ahead of the
partitions' mean, over the 20 ps at SS. The top's balance at the clock tree counted a
partition's registers at the middle of its view's shortest and longest
clock path; on the first 909 ps layout that put them 9.5 ps later than
flat timing finds them (tap report -25.7 ps at SS, flat -16.2 ps).

The fix: with each partition's views, the flow measures the mean clock
arrival of its registers behind its clock pin on the partition's own
layout, one corner a session (``flow/scripts/partition_insertion.tcl``:
engine 179.8 ps at SS and 98.6 ps at FF, fading 147.7 and 82.2 ps), and
the balance and the fading tap count a partition's registers at that
mean, plus what the view's clock tree path gains at the pin's slew. Eight
delay cells in front of the top's tree bring the top to 0.3 ps of that
target by the placement estimate. On the final layout flat timing reads
the top's registers 10.7 ps (SS) and 5.9 ps (FF) ahead of the partitions'
mean, inside the 20 ps, and the tap report, now on the same measure,
11.8 and 11.1 ps. Flat skew fell from 68.3 to 44.1 ps at SS.

Hand-off faults: the bump check and the GDS merge
-------------------------------------------------

``make check-bumps`` is one of ``make checks`` and so of ``make signoff``.

A later finish run in a working tree merged the partitions' GDS again and
made the slice's levels check fail. The cause: the flow's merge depends
on a phony check of its own (``check-klayout``), so every finish target
merged again and wrote new time stamps into the GDS, whatever had
changed. The flow is now called with that check taken as done, so the
merge runs only when the final layout is newer, and the content stamps
restart a level's flow only when the content of its netlist,
constraints, configuration or hook scripts changes. Two runs of the
layout targets in a row left the three GDS files byte for byte the same
(``sha256sum`` before and after).

Power, drop and shares at 1.1 GHz
---------------------------------

Sign-off's power and drop of each grade configuration (``power`` and
``ir``; the workload at TT, the drop against the bumps as sources):

======================  ==================  ==================  =================================
level                   1.0 GHz             1.1 GHz             change
======================  ==================  ==================  =================================
engine, power           36.53 mW            38.69 mW            +5.9%
fading, power           8.99 mW             9.56 mW             +6.3%
slice, power            159.4 mW            169.0 mW            +6.0%
engine, drop            0.21% / 0.20%       0.23% / 0.21%       share 0.6%
fading, drop            0.38% / 0.37%       0.42% / 0.41%       share 0.6%
top, drop               1.92% / 1.82%       2.04% / 1.92%       share 2.4%
engine plus top         2.13% / 2.01%       2.27% / 2.14%       limit 3%
======================  ==================  ==================  =================================

Drops are VDD / VSS; the top's worst lies at the middle of ``u_engine_3``'s
pins on VDD and of ``u_engine_0``'s on VSS at both grades. About 57 mW of
the slice's power is the fixed 1.5 mW per SRAM, so the rise is less than
the clock's 10%, as the plan expected (about 170 mW). The top's drop at
1.1 GHz keeps 0.36 points of its 2.4% share, so the bumps and the mesh
stay as they are. The fading partition's own drop rose against release
1.3 (0.32% / 0.28%) at a leaf buffer of its clock tree, within its share.

Each slice configuration counted each partition at its own grade's run
(``slice``: engine 36.53 mW, fading 8.99 mW; ``slice_1100``: 38.69 and
9.56 mW, sign-off's notes), and its levels check read its own grade's
reports (row G4).

Idle share at 1.0 GHz on release 1.4's layout (``make check-power``):
5.8% running (3.26 of 56.0 mW of standard-cell power) and 4.7% parked
(2.61 mW); release 1.3's layout read 5.7% and 4.5%. Idle share at 1.1 GHz
(``make check-power-1100``): 5.8% running (3.56 of
61.6 mW of standard-cell power; the SRAMs' 4.9 and 68.9 mW left out) and
4.6% parked (2.84 mW), against 15%. The windows are the 1.0 GHz ones
scaled to the same cycles (1,083.5 to 4,221.4 ns idle, 1,463.5 to
9,110.0 ns workload); the parked window is found by its 100 idle input
cycles.

Hold buffers (``make check-hold-share``): engine 599, 1.80% of its cell
area (release 1.3: 1.54%); fading 430, 1.70% (1.98%); top 24, 0.17%
(0.47%). SLVT (``make check-slvt``): engine 14.8% (12.9%), fading 3.8%
(3.9%), top 9.8% (7.9%), 12.9% over the slice (11.2%), against 25% per
level. Utilization: engine 53.1%, fading 54.9% (targets 52% and 54%,
2 points either way).

Every target at both grades
---------------------------

Release 1.3's figures are those of its clean-checkout ``make signoff``
(commit 674147b, runs record Compact outline). Release 1.4's are those of
the whole sign-off runs of the six configurations on the final layouts
(``signoff run signoff/CONFIG.toml --record``, the figures in
``runs/signoff.csv``) and of our own checks on the same layouts, in the
working tree at the scripts of commit 9c25046; the clean-checkout ``make
signoff`` of that commit rebuilt the same final DEFs byte for byte and
gave the same figures (record Closure, Fifth round).

=================================  ===========================  ===========================  ===========================  ==========================
target                             release 1.3, 1.0 GHz         release 1.4, 1.0 GHz         release 1.4, 1.1 GHz         run
=================================  ===========================  ===========================  ===========================  ==========================
period goal (at most 0.909 ns)     --                           --                           0.909 ns, every level        sign-off ``goals``
setup at SS, engine / fading /     +36.2 / +53.8 / +124.3 ps    +83.0 / +103.1 / +177.2 ps   +33.5 / +25.4 / +86.2 ps     sign-off ``slack``
slice
hold at FF, engine / fading /      +8.4 / +7.3 / +4.1 ps        +8.2 / +9.0 / +9.0 ps        +8.2 / +9.0 / +9.0 ps        sign-off ``slack``
slice
flat setup SS / hold FF, func      +30.6 / +8.8 ps              +111.2 / +7.2 ps             +20.2 / +7.2 ps              ``make check-flat``
flat setup SS / hold FF, shift     +392.8 / +8.8 ps             +517.0 / +7.2 ps             (shift is common)            ``make check-flat``
engine's run over its flat class   --                           --                           +33.5 ps against +29.9 ps    ``make check-flat``
(at least 6 ps, row G1)                                                                      flat
insertion (at most 600 ps)         411.3 ps SS, 236.8 ps FF     416.7 ps SS, 227.1 ps FF     the same                     ``make check-flat``
skew (at most 100 ps)              68.3 ps SS, 60.9 ps FF       44.1 ps SS, 32.4 ps FF       the same                     ``make check-flat``
top's registers against the        34.0 / 28.9 ps ahead (tap    10.7 / 5.9 ps ahead (flat)   the same                     ``make check-flat``
partitions' mean (20 ps)           report); 26.0 / 17.0 ps
                                   (flat)
engine tap spread (15 ps)          0.4 ps SS, 0.2 ps FF         0.6 ps SS, 0.4 ps FF         the same                     ``make check-taps``
latency, cycles per sample         24 fixed, 4.0                24 fixed, 4.0                24 fixed, 4.0 (275 MS/s)     sign-off ``goals``
scan chains (at most 500 flops)    44, 13,684 flops,            44, 13,684 flops,            the same                     ``make check-scan-slice``
                                   longest 404                  longest 404
utilization, engine / fading       52.5% / 55.0%                53.1% / 54.9%                the same                     ``make check-floorplans``
(52% / 54%)
die (at most 66,500 um2)           66,224.5 um2                 66,224.5 um2                 the same                     sign-off ``goals``
channels (at most 12 um)           11.922 to 12.000 um          11.922 to 12.000 um          the same                     ``make check-floorplans``
drop, engine (0.6% each rail)      0.20% / 0.26%                0.21% / 0.20%                0.23% / 0.21%                sign-off ``ir``
drop, fading (0.6%)                0.32% / 0.28%                0.38% / 0.37%                0.42% / 0.41%                sign-off ``ir``
drop, top (2.4%)                   1.92% / 1.81%                1.92% / 1.82%                2.04% / 1.92%                sign-off ``ir``
drop, engine plus top (3%)         2.12% / 2.07%                2.13% / 2.01%                2.27% / 2.14%                sum of the two
full-load power (TT)               158.5 mW                     159.4 mW                     169.0 mW                     sign-off ``power``
idle power (at most 15%)           5.7% running, 4.5% parked    5.8% running, 4.7% parked    5.8% running, 4.6% parked    ``make check-power``,
                                                                                                                          ``make check-power-1100``
SLVT share (25% per level)         11.2% (engine 12.9)          12.9% (engine 14.8)          the same                     ``make check-slvt``
hold buffers (under 8%)            1.54 / 1.98 / 0.47%          1.80 / 1.70 / 0.17%          the same                     ``make check-hold-share``
DRC, LVS                           no judged marker, clean      no judged marker, clean      the same GDS                 sign-off ``drc``, ``lvs``
mutants (26 of 30, 14 of 20)       slice 25/30 (open)           slice 25/30 (open)           slice 25/30 (open)           sign-off ``mutants``
=================================  ===========================  ===========================  ===========================  ==========================

The drop pairs are VDD / VSS. The engine and the fading partition catch
27 and 29 of 30 mutants at both grades (19 of 20 each in the control
set), the slice 25 of 30 and 18 of 20.
