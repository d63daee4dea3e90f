#!/usr/bin/env python3
"""Standard-cell power of the idle run against the workload, from the timer's power reports."""

import argparse
import os
import re
import sys

LIMIT_PCT = 15.0
MIN_ANNOTATED_PCT = 95.0
CELL_GROUPS = ("Sequential", "Combinational", "Clock")


def read_power(path):
    """Watts of each group in a power report (the Total column)."""
    groups = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if words and words[0] in CELL_GROUPS + ("Macro", "Pad", "Total") and len(words) >= 5:
                groups[words[0]] = float(words[4])
    if set(CELL_GROUPS + ("Macro", "Total")) - set(groups):
        raise SystemExit(f"FAULT: {path} holds no full power table")
    return groups


def read_annotation(path):
    """Share of the level's pins that the activity file annotated."""
    counts = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) == 2 and words[1].isdigit():
                counts[words[0]] = int(words[1])
    if "vcd" not in counts:
        raise SystemExit(f"FAULT: {path} has no annotation count")
    return 100.0 * counts["vcd"] / (counts["vcd"] + counts.get("unannotated", 0))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", help="folder of RUN.rpt and RUN.annotation")
    parser.add_argument("--idle", action="append", help="an idle run (repeat for several); default idle and parked")
    parser.add_argument("--workload", default="workload")
    parser.add_argument("--estimate", action="store_true", help="parasitics from placement, not extraction")
    arguments = parser.parse_args()

    idle_runs = arguments.idle or ["idle", "parked"]
    faults = []
    cells = {}
    print(f"{'run':9} {'cells mW':>9} {'macros mW':>10} {'annotated':>10}")
    for run in idle_runs + [arguments.workload]:
        stem = os.path.join(arguments.reports, run)
        if not os.path.exists(stem + ".rpt") or not os.path.exists(stem + ".annotation"):
            raise SystemExit(f"FAULT: no power report {stem}.rpt or its annotation")
        groups = read_power(stem + ".rpt")
        annotated = read_annotation(stem + ".annotation")
        cells[run] = sum(groups[group] for group in CELL_GROUPS)
        print(f"{run:9} {1e3 * cells[run]:9.3f} {1e3 * groups['Macro']:10.3f} {annotated:9.1f}%")
        if annotated < MIN_ANNOTATED_PCT:
            faults.append(f"{run}: only {annotated:.1f}% of pins have activity")

    if cells[arguments.workload] <= 0:
        raise SystemExit("FAULT: no workload power")
    kind = "an estimate on placement parasitics" if arguments.estimate else "on extracted parasitics"
    for run in idle_runs:
        share = 100.0 * cells[run] / cells[arguments.workload]
        print(f"{run} share of the standard cells' power: {share:.1f}%, {kind}")
        if share > LIMIT_PCT:
            faults.append(f"{run} share {share:.1f}% is over {LIMIT_PCT:.0f}%")
    for fault in faults:
        print(f"FAULT: {fault}")
    print("IDLE POWER " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
