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

**Status: not signed off.** Release 1.4 adds a 1.1 GHz speed grade on
the same layout: the slice closed at 909 ps in functional mode (275 MS/s
at one sample per four cycles), with the specification's 1.0 GHz grade
signed off on the same GDS and every other target as the specification
gives it (runs: Speed grade). The RTL, the bench and the die
(229.23 x 288.9 um, 66,224.5 um2) are release 1.3's; synthesis and the
layout flow now build every level for 909 ps. One `make signoff` on a
clean checkout of commit `9c25046` rebuilt every level to GDS (the final
DEFs equal the working build's byte for byte) and ran the sign-off
command on the six configurations of both grades. The engine
and the fading partition say SIGNOFF PASS at both grades (`engine`,
`engine_1100`, `fading`, `fading_1100`). The slice says SIGNOFF OPEN at
both grades (`slice`, `slice_1100`): it passes every check, its deck's DRC
and LVS, timing, drop, levels, goals (the period goal of 0.909 ns and the
die-area goal among them) and record among them, but the mutant bar, 25
of 30 caught against 26, which stands in `signoff/pending` with its cause
for each grade. The figures below come from that run, and our own
checks' from the `make checks` that it ran on the same build; they equal
those of the working build's runs.

Release 1.3's hand-off faults are mended: the top's registers come out
within 11 ps of the partitions' mean clock arrival (the budgets assume 20),
the slice's hold is repaired behind detailed routing on the wires as
sign-off extracts them, the bump check is one of `make checks`, and a
later finish run no longer merges the partitions' GDS again.

## Targets and results

| target (the specification's) | 1.0 GHz grade | 1.1 GHz grade (909 ps) | run |
|---|---|---|---|
| clock, SS 0.63 V 100 C, 5% OCV, 30/10 ps uncertainty: setup (engine / fading / slice), TNS 0 | +83.0 / +103.1 / +177.2 ps | +33.5 / +25.4 / +86.2 ps | sign-off, each configuration |
| hold at FF | +8.2 / +9.0 / +9.0 ps | +8.2 / +9.0 / +9.0 ps | sign-off, each configuration |
| period goal of the grade (at most 0.909 ns) | -- | 0.909 ns at every level | sign-off `goals` |
| flat timing across both levels, SS and FF | func: setup +111.2 ps (SS), hold +7.2 ps (FF); shift +517.0 and +7.2 ps | func at 909 ps: setup +20.2 ps (SS), hold +7.2 ps (FF) | `make check-flat` |
| engine's own run at least 6 ps above its flat class (design review, row G1) | -- | engine +33.5 ps, its classes flat +29.9 ps | sign-off; runs: Speed grade |
| scan shift at 100 MHz, chains of at most 500 flops | 44 chains, 13,684 flops, longest 404, every chain shifts | the same (shift mode is common) | `make check-scan-slice` |
| inputs west, 400 ps; outputs east, 500 ps; clock at the middle of the south edge | met, budgets from the mean clock arrival | met | sign-off `sdc`, `slack` (slice) |
| zero-delay tap latency at most 24 cycles, fixed | 24 in every run that measures it | 24 | bench, `latency_cycles` |
| one sample per four cycles | 4.0 cycles per output beat (250 MS/s) | 4.0 (275 MS/s) | bench `workload` |
| utilization 52% engine, 54% fading | 53.1% / 54.9% final | the same layout | `make check-floorplans` |
| outlines (goals, locked at RTL freeze) | 10,704.8 / 5,494.6 / 66,224.5 um2 against 10,760 / 5,665 / 72,050 | the same | sign-off `goals` |
| die area, at most 66,500 um2 (release 1.3's goal) | 66,224.5 um2 (229.23 x 288.9 um) | the same | sign-off `goals` (slice) |
| channels between partitions at most 12 um | 11.922 to 12.000 um | the same | `make check-floorplans` |
| partitions M1 to M5, top to M7, M8 and M9 power | met | met | sign-off `routing`, floorplan check |
| global routing without overflow before detailed routing | engine, fading and slice: no overflow at the end of the global route; the first routes of every level go over and the router's own rounds clear them | the same layout | the flow's global route |
| insertion at most 600 ps, skew at most 100 ps (flat) | 416.7 ps, 44.1 ps at SS; 227.1 ps, 32.4 ps at FF | the same | `make check-flat` |
| engine tap arrivals within 15 ps | 0.6 ps at SS, 0.4 ps at FF | the same | `make check-taps` |
| top's registers within 20 ps of the partitions' mean (port budgets) | 10.7 ps (SS), 5.9 ps (FF) ahead | the same | `make check-flat` |
| hold buffers under 8% of cell area | 1.80% engine, 1.70% fading, 0.17% top | the same | `make check-hold-share` |
| idle standard-cell power at most 15% of full load, TT | 5.8% running (3.26 of 56.0 mW), 4.7% parked (2.61 mW) | 5.8% running (3.56 of 61.6 mW), 4.6% parked | `make check-power`, `make check-power-1100` |
| SLVT at most 25% of cells | 12.9% overall (engine 14.8%, fading 3.8%, top 9.8%) | the same | `make check-slvt` |
| static IR drop 3% per rail (0.6% per partition, 2.4% top), 1.5 mW per SRAM | engine 0.21% / 0.20%, fading 0.38% / 0.37%, top 1.92% / 1.82% (VDD / VSS, at the engines' pins); engine plus top 2.13% / 2.01% | engine 0.23% / 0.21%, fading 0.42% / 0.41%, top 2.04% / 1.92%; engine plus top 2.27% / 2.14% | sign-off `ir` |
| full-load power on sign-off's workload, TT | 159.4 mW (engine 36.53 mW each, fading 8.99 mW) | 169.0 mW (engine 38.69 mW each, fading 9.56 mW) | sign-off `power` |
| DRC and LVS | no marker beyond a stock block's, LVS clean at every level | the same GDS | sign-off `drc`, `lvs` |
| mutants: 26 of 30 and 14 of 20 | engine 27/30, 19/20; fading 29/30, 19/20; **slice 25/30 (open)**, 18/20 | the same | sign-off `mutants` |
| coverage 90% of lines and branches | engine 99.5% / 98.8%, fading 100% / 100%, slice 99.8% / 99.5% | the same | sign-off `coverage` |

Timing and power figures rest on the SRAMs' typical-only views, derated by
10%, and are estimates in that respect. The DRC deck checks a sample of
windows of each die (134 of the slice's 667); the rest are unchecked.

## What is closed and what is open

Closed: the specification, interface and review table, with the second
review's cases (rows S2 to S6), the read of release 1.1 (rows P1 to P3),
the compact outline's review (rows C1 to C5) and the speed grade's review
(rows G1 to G5) answered; the bit-exact reference model and the
coefficient design (L = 7); the RTL, with release 1.2's ECO patch folded
in; the self-checking bench (twelve runs, locked with its cases), its
inner probes and the RTL's own assertions; the partitions and the top
routed to GDS on the compact outline, built for 909 ps and signed off at
both grades, with their views, the scripted H-tree, flat timing in all
three modes, the drop at the partitions' pins at both grades, the supply
bumps derived from the layout; the 1.1 GHz grade's sign-off
configurations, constraints, power workload and idle check; release 1.3's
four hand-off faults (top clock balance, hold correlation, bump check in
`make checks`, GDS merge); the trial of the fading strip with its turned
sine table and the floorplan check for turned macros; the project's own
checks, CI, `make signoff` and `make handoff` with the integration
document.

Open:

- `slice:mutants:all` and `slice_1100:mutants:all` (in `signoff/pending`):
  25 of 30 caught against 26, the same draw and survivors at both grades
  and as in releases 1.2 and 1.3, since the RTL and the bench are
  unchanged. The five survivors change no output beat by our reading of
  the RTL (two keep a clock gate open longer, one ends an engine's gate
  hold a boundary early while its taps are all off, one repeats reads,
  one inverts an address bit of a bank that gets no read enable then).
  The RTL's assertions catch four of them, but the check strips
  assertions, and its proofs of no change are cut at 20 s each, which
  `patience` does not lengthen. By that reading no bench can catch them,
  and the design and the draw stay as they are, so the slice cannot reach
  SIGNOFF PASS on this check as it stands (runs: Closure).
- The compact plan's fading strip (216 x 25.92 um, a die of about
  65,300 um2) is not built: the router finds no access point for the
  turned sine table's pins, with the kit's abstract as given (runs:
  Compact outline). The die meets the area goal with the table upright,
  275.5 um2 under it.
- The global routes of all three levels reach detailed routing without
  overflow, but their first routes go over (the engine's on 5,263 edges,
  the fading partition's on 102, the slice's on 2,239) before the
  router's own rounds clear them (runs: Compact outline, Speed grade).
- The slice's hold repair behind detailed routing found every endpoint
  over its 5 ps margin on this layout and changed nothing; it was seen to
  act only on a scratch copy with a 15 ps margin (99 hold buffers, routed
  clean). The flow's own final extraction still reads the links into the
  partitions 2.7 ps better than sign-off on the mean (8.3 ps at most),
  since its final report extracts most nets quickly rather than exactly
  (runs: Speed grade).
- The fading partition's drop rose to 0.38% / 0.37% at 1.0 GHz and 0.42% /
  0.41% at 1.1 GHz (release 1.3: 0.32% / 0.28%), at a clock buffer of its
  own tree, within its 0.6% share.
- The specification states the fading partition's outcome for a reset
  inside its slots only for frames every four cycles; the model stops on
  any other case (Verification, Cases of the read of release 1.1).
- Release 1.4 is commit `9c25046` (tag `v1.4`), cut from this README's
  clean-checkout run with the slice's mutant row open at both grades: it
  is not signed off. On that build the release runs (`--release`) of the
  engine and the fading partition at both grades say SIGNOFF PASS (29
  checks each), and the slice's at both grades fail on the open mutant
  row alone (29 passed), as the release bars require (runs: Closure,
  Fifth round). Later commits are documents and records.
  Release 1.3 is commit `674147b` (tag `v1.3`), release 1.2 commit
  `c729866` (tag `v1.2`), release 1.1 commit `74a32cc` (tag `v1.1`),
  release 1.0 commit `7356f6a` (tag `v1.0`).

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL, the model's self-test and flatness check, the engine through
global and detailed placement with its layout, floorplan and equivalence
checks, the fading partition's placement with its floorplan check and
planted faults, the compact outline's fading strip placed and held to the
floorplan check, sign-off's early check on all three levels, the reading
of all six sign-off configurations and the 1.1 GHz grade's early check on
the engine and the slice, and closes with a count of passed and failed
steps (18). It takes about 10 minutes on a clean clone.

`make signoff` rebuilds every level from a clean checkout to GDS (a few
minutes at eight threads), then runs the sign-off command on the six
configurations, one at a time, each into `build/signoff/NAME`: `engine`,
`engine_1100`, `fading`, `fading_1100`, `slice` and `slice_1100` (each
grade's slice after its own partitions, whose reports it names), and our
own checks; a configuration's step passes only on SIGNOFF PASS. It took
82 minutes on a clean clone of commit `9c25046` (about 8 of them to GDS).
`make handoff` writes the views for chip integration, with the 1.1 GHz
grade's SDC and budget files beside the 1.0 GHz ones (Integration
document). `make checks` runs our own checks alone (Implementation checks
document). `make trial-fading-strip` repeats the trial route of the
compact outline's fading strip, which fails at the router's pin access
(runs: Compact outline).

Release 1.2 is built from its tag: `git checkout v1.2`, then `make signoff`
(or `make eco-slice` for its functional ECO alone). Its ECO patch and
notes stand in `eco/` at that tag, its ECO scripts in `flow/slice/eco.mk`
and `flow/scripts/slice_eco.tcl`, its configuration in
`signoff/slice_eco.toml`; its record stays with the runs (runs:
Functional ECO). Release 1.3 folds the patch into `rtl/`, and is built
from its tag `v1.3` in the same way; its layouts were built for 1.0 GHz.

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
