# Woodpecker-CE convolver slice

Woodpecker-CE is the fading-channel convolver slice of a radio channel
emulator. It takes two complex input streams (16-bit I and Q, one sample
every four cycles of a 1.0 GHz clock, 250 MS/s) and drives two, through 16
sparse taps across its four links. Each tap has a drifting integer and
polyphase fractional delay over a 2,048-sample history and a complex gain
that a fading generator refreshes every 64 samples. The block is built in
ASAP7 as four hardened tap engines, one hardened fading partition and the
top, with 38 SRAM macros.

![Routed slice: four tap engines in a 2x2 array, the fading partition below between the two pockets of the top's logic, the H-tree trunk and bar in the channels](doc/images/slice.png)

**Status: not signed off.** Release 1.3 is the compact outline: the same
function and engines as release 1.2, with its functional ECO folded into
the RTL, a new fading outline and a new top floorplan on a die of
66,224.5 um2, 7.6% under release 1.2's 71,688.8 um2 and within the
release's goal of 66,500 um2 (runs: Compact outline). One `make signoff`
on a clean checkout of commit `674147b` rebuilt every level to GDS and ran
the sign-off command on each level. The engine and the fading partition
say SIGNOFF PASS. The slice says SIGNOFF OPEN: it passes every check, its
deck's DRC, LVS, timing, drop, levels, goals (the die-area goal among
them) and record among them, but the mutant bar, 25 of 30 caught against
26, which stands in `signoff/pending` with its cause. The figures below
come from that run, and our own checks' from the `make checks` that it
ran on the same build.

The plan's fading strip under the whole engine array, with its sine table
turned a quarter, failed its trial route: the router found no access to
any of the turned table's 75 pins (design review, row C3). The fading
partition therefore keeps the table upright, and the area comes instead
from side strips narrowed to 4 um, with the top's ingress and crossbar
logic in the pockets beside the fading partition.

## Targets and results

| target (the specification's) | result | run |
|---|---|---|
| clock 1.0 GHz, SS 0.63 V 100 C, 5% OCV, 30/10 ps uncertainty | setup +36.2 / +53.8 / +124.3 ps (engine / fading / slice), TNS 0 | sign-off, each level |
| hold at FF | +8.4 / +7.3 / +4.1 ps | sign-off, each level |
| flat timing across both levels, SS and FF | setup +30.6 ps (SS), hold +8.8 ps (FF) in func; +392.8 ps and +8.8 ps in shift | `make check-flat` |
| scan shift at 100 MHz, chains of at most 500 flops | 44 chains, 13,684 flops, longest 404, every chain shifts | `make check-scan-slice` |
| inputs west, 400 ps; outputs east, 500 ps; clock at the middle of the south edge | met, budgets from the mean clock arrival | sign-off `sdc`, `slack` (slice) |
| zero-delay tap latency at most 24 cycles, fixed | 24 in every run that measures it | bench, `latency_cycles` |
| one sample per four cycles | 4.0 cycles per output beat | bench `workload` |
| utilization 52% engine, 54% fading | 52.5% / 55.0% final | `make check-floorplans` |
| outlines (goals, locked at RTL freeze) | 10,704.8 / 5,494.6 / 66,224.5 um2 against 10,760 / 5,665 / 72,050 | sign-off `goals` |
| release 1.3's die area, at most 66,500 um2 | 66,224.5 um2 (229.23 x 288.9 um) | sign-off `goals` (slice) |
| channels between partitions at most 12 um | 11.922 to 12.000 um | `make check-floorplans` |
| partitions M1 to M5, top to M7, M8 and M9 power | met | sign-off `routing`, floorplan check |
| global routing without overflow before detailed routing | engine, fading and slice: no overflow at the end of the global route, at the platform's reserve; the fading partition's and the slice's first routes go over and the router's own rounds clear them | the flow's global route (runs: Compact outline) |
| insertion at most 600 ps, skew at most 100 ps (flat) | 411.3 ps, 68.3 ps at SS; 236.8 ps, 60.9 ps at FF | `make check-flat` |
| engine tap arrivals within 15 ps | 0.4 ps at SS, 0.2 ps at FF | `make check-taps` |
| hold buffers under 8% of cell area | 1.54% engine, 1.98% fading, 0.47% top | `make check-hold-share` |
| idle standard-cell power at most 15% of full load, TT | 5.7% with input 0 running (3.16 of 55.1 mW), 4.5% parked with input 0 stopped (2.49 mW) | `make check-power` |
| SLVT at most 25% of cells | 11.2% overall (engine 12.9%, fading 3.9%, top 7.9%) | `make check-slvt` |
| static IR drop 3% per rail (0.6% per partition, 2.4% top), 1.5 mW per SRAM | engine 0.20% / 0.26%, fading 0.32% / 0.28%, top 1.92% / 1.81% (VDD / VSS, at the engines' pins); engine plus top 2.12% / 2.07% | sign-off `ir` |
| DRC and LVS | no marker beyond a stock block's, LVS clean at every level | sign-off `drc`, `lvs` |
| mutants: 26 of 30 and 14 of 20 | engine 27/30, 19/20; fading 29/30, 19/20; **slice 25/30 (open)**, 18/20 | sign-off `mutants` |
| coverage 90% of lines and branches | engine 99.5% / 98.8%, fading 100% / 100%, slice 99.8% / 99.5% | sign-off `coverage` |

Full-load power on sign-off's workload is 158.5 mW (engine 36.35 mW each,
fading 8.95 mW). Timing and power figures rest on the SRAMs' typical-only
views, derated by 10%, and are estimates in that respect. The DRC deck
checks a sample of windows of each die (134 of the slice's 667); the rest
are unchecked.

## What is closed and what is open

Closed: the specification, interface and review table, with the second
review's cases (rows S2 to S6), the read of release 1.1 (rows P1 to P3)
and the compact outline's review (rows C1 to C5) answered; the bit-exact
reference model and the coefficient design (L = 7); the RTL, with release
1.2's ECO patch folded in; the self-checking bench (twelve runs, locked
with its cases), its inner probes and the RTL's own assertions; the
partitions and the top routed to GDS on the compact outline with their
views, the scripted H-tree, flat timing, the drop at the partitions'
pins, the supply bumps derived from the layout; the trial of the fading
strip with its turned sine table and the floorplan check for turned
macros; the project's own checks, CI, `make signoff` and `make handoff`
with the integration document.

Open:

- `slice:mutants:all` (in `signoff/pending`): 25 of 30 caught against 26.
  Release 1.3's RTL draws the same mutants as release 1.2's, change by
  change, and keeps the same five survivors, which change no output beat
  by our reading of the RTL (two keep a clock gate open longer, one ends
  an engine's gate hold a boundary early while its taps are all off, one
  repeats reads, one inverts an address bit of a bank that gets no read
  enable then). The RTL's assertions catch four of them, but the check
  strips assertions, and its proofs of no change are cut at 20 s each,
  which `patience` does not lengthen. By that reading no bench can catch
  them, and the design and the draw stay as they are, so the slice cannot
  reach SIGNOFF PASS on this check as it stands (runs: Closure).
- The compact plan's fading strip (216 x 25.92 um, a die of about
  65,300 um2) is not built: the router finds no access point for the
  turned sine table's pins, with the kit's abstract as given (runs:
  Compact outline). Release 1.3 meets the area goal with the table
  upright instead, 275.5 um2 under it.
- The slice's hold at FF is +4.1 ps in sign-off, thinner than release
  1.2's +7.6 ps: the worst endpoint is the reset link into `u_engine_1`.
  The layout flow reads links into the partitions about 10 ps more
  optimistically than sign-off, and only the scan inputs are padded for
  it (runs: Compact outline, Hold into the partitions' scan chains).
- The top's own registers come out 34 ps (SS) and 29 ps (FF) ahead of the
  partitions' mean clock arrival, more than the 20 ps that the port
  budgets assume; flat timing meets every link, and the flat skew rose
  from 59.3 to 68.3 ps (Clock tree document).
- The global routes of the fading partition and the slice reach
  detailed routing without overflow, but their first routes now go over
  (103 edges in the fading partition, up to 1,363 in the slice, each one
  track) before the router's own rounds clear them; release 1.2's were
  free at every step (runs: Compact outline).
- In a working tree, a later `finish-LEVEL` run that merges a
  partition's GDS again makes the slice's levels check fail until that
  partition's own sign-off runs again on the new GDS; `make signoff` runs
  them in order and is not affected.
- The bump check (`make check-bumps`) is not among `make checks`, so
  `make signoff` does not run it; it passed on this layout and fails on
  its planted fault.
- The specification states the fading partition's outcome for a reset
  inside its slots only for frames every four cycles; the model stops on
  any other case (Verification, Cases of the read of release 1.1).
- Release 1.3 is commit `674147b` (tag `v1.3`), cut from this README's
  clean-checkout run with the slice's mutant row open: it is not signed
  off. On that build the release runs (`--release`) of the engine and
  the fading partition say SIGNOFF PASS (29 checks each), and the slice's
  fails on its open mutant row alone (29 passed), as the release bars
  require (runs: Closure, Fourth round). Later commits are documents, records and
  one planted fault of `make checks-faults`, which `make signoff` does
  not use.
  Release 1.2 is commit `c729866` (tag `v1.2`), release 1.1 commit
  `74a32cc` (tag `v1.1`), release 1.0 commit `7356f6a`.

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL, the model's self-test and flatness check, the engine through
global and detailed placement with its layout, floorplan and equivalence
checks, the fading partition's placement with its floorplan check and
planted faults, the compact outline's fading strip placed and held to the
floorplan check, and sign-off's early check on all three levels, and
closes with a count of passed and failed steps (15). It takes about 10
minutes on a clean clone.

`make signoff` rebuilds every level from a clean checkout to GDS (a few
minutes at eight threads), then runs the sign-off command on the engine,
the fading partition and the slice, one at a time, each into
`build/signoff/NAME`, and our own checks; a level's step passes only on
SIGNOFF PASS. It took 61 minutes on a clean clone of commit `674147b`
(about 8 of them to GDS). `make handoff` writes the views for chip integration
(Integration document). `make checks` runs our own checks alone
(Implementation checks document). `make trial-fading-strip` repeats the
trial route of the compact outline's fading strip, which fails at the
router's pin access (runs: Compact outline).

Release 1.2 is built from its tag: `git checkout v1.2`, then `make signoff`
(or `make eco-slice` for its functional ECO alone). Its ECO patch and
notes stand in `eco/` at that tag, its ECO scripts in `flow/slice/eco.mk`
and `flow/scripts/slice_eco.tcl`, its configuration in
`signoff/slice_eco.toml`; its record stays with the runs (runs:
Functional ECO). Release 1.3 folds the patch into `rtl/`.

The project needs the installed sign-off command `signoff`, which is its
sign-off; OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform;
OpenROAD, Verilator, KLayout and Python 3 with NumPy; and the synthesis,
place-and-route, simulation and equivalence tools that `tools/README.rst`
names, with their versions and the step each one runs.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface specification, design review, port budgets, floorplan, clock tree, verification plan, implementation checks, coefficient flatness (generated) |
| `rtl/`, `macros/` | the RTL, one module per file (release 1.1's with release 1.2's ECO patch folded in); behavioural models of the three SRAM macros |
| `model/` | the bit-exact reference model, the coefficient design and the model's self-test |
| `tb/`, `tests/` | the self-checking bench, its generated cases and the scripts that write them; own check benches |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout flow's settings and scripts by level |
| `tools/` | everything that names the team's tools: make include, synthesis script, notes |
| `scripts/` | CI, floorplan and implementation checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the runs table and the record of each deciding run |
