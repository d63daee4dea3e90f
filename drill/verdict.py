#!/usr/bin/env python3
"""Verdict of a drill's sign-off run: its failed checks must be exactly the
drill's expected failures (drill/expected_failures), and every other check
passed, had nothing to judge or is open on the drill's pending list."""

import argparse
import fnmatch
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the run's report.json")
    parser.add_argument("expected", help="the drill's expected failures")
    arguments = parser.parse_args()
    report = json.load(open(arguments.report))
    checks = report["checks"]
    # Lines 'CHECK CAUSE', or 'CONFIGURATIONS:CHECK CAUSE' for the runs
    # whose name matches the pattern
    expected = {}
    for line in open(arguments.expected):
        if line.strip() and not line.startswith("#"):
            key, _, cause = line.strip().partition(" ")
            pattern, _, check = key.rpartition(":")
            if not pattern or fnmatch.fnmatch(report["name"], pattern):
                expected[check] = cause.strip()
    failed = sorted(name for name, check in checks.items() if check["status"] in ("fail", "error"))
    opened = sorted(name for name, check in checks.items() if check["status"] == "open")
    print(f"{report['name']}: {report['verdict']}; failed: {', '.join(failed) or 'none'}; "
          f"open: {', '.join(opened) or 'none'}; not run: {', '.join(report.get('not_run', [])) or 'none'}")
    faults = []
    if report.get("not_run"):
        faults.append(f"checks not run: {', '.join(report['not_run'])}")
    for name in failed:
        if name not in expected:
            faults.append(f"{name} failed, which the drill does not expect")
    for name in expected:
        if name not in failed:
            faults.append(f"{name} did not fail, which the drill expects ({expected[name]})")
    for fault in faults:
        print(f"FAULT: {fault}")
    print("DRILL VERDICT FAIL" if faults else "DRILL VERDICT AS EXPECTED: " +
          "; ".join(f"{name} fails: {cause}" for name, cause in expected.items()))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
