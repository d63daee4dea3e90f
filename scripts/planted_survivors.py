#!/usr/bin/env python3
"""The slice's five mutant survivors, planted by hand into copies of the RTL
and run through the bench's twelve runs with the RTL's own assertions on.

Sign-off's mutant check strips assertions and leaves these five undecided
(runs record Spare cells and metal-only ECO, section The slice's mutant
row). This check stands in for it: a planted survivor is caught when a run
fails (an assertion's $error, BENCH FAIL, no BENCH PASS or a non-zero exit).
Each survivor must be caught, except those listed as misses with their
reason; a listed miss that is caught fails too, since the list would then be
stale. The runs without a planted survivor must all pass first.

Each survivor is planted in the module's text, so in every instance of the
module, where the check drew it in one instance (engine 2 or bit 2)."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

# number in the check's draw, file, text as written, text planted, what the check drew
SURVIVORS = [
    (0, "rtl/partition_clock_control.v",
     "assign fading_hold = reset_active | run_written | fading_write |",
     "assign fading_hold = reset_active | run_written | 1'b1 |",
     "u_clock_control.fading_write stuck at 1 in the logic of fading_hold"),
    (5, "rtl/history_window.v",
     "wire [6:0] address = base_address + (b < rotate);",
     "wire [6:0] address = base_address + ((b == 5 ? 7 : b) < rotate);",
     "bit 1 of the constant 5 inverted in 'b < rotate' (bank 5's address, engine 2)"),
    (26, "rtl/partition_clock_control.v",
     "                    engine_seen[e] <= 1'b0;\n",
     "                    engine_seen[e] <= (e == 2);\n",
     "engine_seen[2] set, not cleared, by a write to engine 2"),
    (29, "rtl/tap_engine.v",
     "wire read_launch = prefetch || frame_valid || second_cycle || third_cycle;",
     "wire read_launch = 1'b1 || frame_valid || second_cycle || third_cycle;",
     "prefetch stuck at 1 in 'prefetch || frame_valid' (engine 2's read launch)"),
    (30, "rtl/partition_clock_control.v",
     "                        engine_pending[e] <= 1'b0;\n",
     "                        engine_pending[e] <= 1'b1;\n",
     "engine_pending never cleared at a frame boundary"),
]

# Survivors that no assertion catches when planted, with the reason (seen
# on the first run of this check, runs record Spare cells and metal-only
# ECO): weaknesses of the bench, which neither a run nor a proof closes
MISSES = {
    5: "the address of bank 5 changes only in the cycles where the window's rotation is 6 or 7, where bank 5 "
       "is not needed and gets no read enable; the assertions judge the addresses of the banks that are read",
    26: "an engine's pending write is then cleared a boundary early, which shows only while all of that "
        "engine's taps are disabled, and no run has such an engine meet its commit after a pause",
}


def run(command, log):
    with open(log, "w") as output:
        status = subprocess.run(command, shell=True, stdout=output, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    passed = status == 0 and "BENCH PASS" in text and "BENCH FAIL" not in text and not re.search(r"\$error|Assertion failed|%Error", text)
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the slice's design file")
    parser.add_argument("--extra", nargs="*", default=[], help="models and files beside the design's sources")
    parser.add_argument("--simulate", required=True, help="command template with {files} and {top}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--no-misses", action="store_true", help="take every survivor as one to catch (a planted fault of this check)")
    arguments = parser.parse_args()

    design = json.load(open(arguments.design))
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    os.makedirs(arguments.work, exist_ok=True)
    misses = {} if arguments.no_misses else MISSES

    def file_list(name, swap=None):
        files = []
        for path in design["files"]:
            files.append(swap[1] if swap and path == swap[0] else path)
        files += arguments.extra + bench["files"]
        list_path = os.path.join(arguments.work, f"{name}.f")
        with open(list_path, "w") as listing:
            listing.write("\n".join(files) + "\n")
        return list_path

    def runs(name, list_path, stop_at_failure):
        failed = []
        for plusargs in bench["plusargs"]:
            command = arguments.simulate.format(files=shlex.quote(list_path), top=bench["top"]) + \
                f" {plusargs} +period_ns={period}"
            label = plusargs.replace("+", "").replace(" ", ",").replace("=", "_")
            if not run(command, os.path.join(arguments.work, f"{name}.{label}.log")):
                failed.append(plusargs.replace("+test=", ""))
                if stop_at_failure:
                    break
        return failed

    failed = runs("clean", file_list("clean"), False)
    if failed:
        print(f"FAULT: without a planted survivor these runs fail: {', '.join(failed)}")
        print("PLANTED SURVIVORS FAIL")
        sys.exit(1)
    print(f"without a planted survivor: all {len(bench['plusargs'])} runs pass")

    faults = []
    print(f"{'mutant':>6}  {'verdict':8}  {'first failing run':18}  planted change")
    for number, path, written, planted, drawn in SURVIVORS:
        text = open(path).read()
        if text.count(written) != 1:
            faults.append(f"mutant {number}: '{written.strip()}' stands {text.count(written)} times in {path}, not once")
            continue
        copy = os.path.join(arguments.work, f"mutant{number}_{os.path.basename(path)}")
        with open(copy, "w") as output:
            output.write(text.replace(written, planted))
        failed = runs(f"mutant{number}", file_list(f"mutant{number}", (path, copy)), True)
        verdict = "caught" if failed else "missed"
        print(f"{number:6d}  {verdict:8}  {(failed[0] if failed else '-'):18}  {drawn}")
        if failed and number in misses:
            faults.append(f"mutant {number} is listed as a miss but {failed[0]} catches it")
        elif not failed and number not in misses:
            faults.append(f"mutant {number} is not caught: {drawn}")
        elif not failed:
            print(f"        listed miss: {misses[number]}")
    for fault in faults:
        print(f"FAULT: {fault}")
    print("PLANTED SURVIVORS FAIL" if faults else "PLANTED SURVIVORS PASS")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
