#!/usr/bin/env python3
"""Hold at the fast corner as the layout flow reads it against sign-off's, endpoint by endpoint.

Reads one or more listings of the flow's hold endpoints (flow/scripts/
hold_endpoints.tcl: slack in ps, endpoint, startpoint, capture clock
arrival) and the facts file of sign-off's timing run in the functional mode
at FF (timing/func/FF/sta.tsv of a sign-off output folder), whose 'slack
min hold' lines give each endpoint's slack in ns. Endpoints are sorted into
classes: the top's own registers, links into the partitions from the top's
registers, links into the partitions from the slice's ports, and the top's
registers and ports fed from the partitions. For each class and listing it
prints the number of endpoints, the worst slack on both sides, and by how
much the flow reads hold better than sign-off (mean and largest).

A line of a listing or of the facts file that does not parse fails the run;
so does a listing that shares no endpoint with sign-off.
"""

import argparse
import re
import statistics
import sys

PARTITION = re.compile(r"^(u_engine_\d|u_fading)/")
LISTING_LINE = re.compile(r"^(-?\d+(?:\.\d+)?) (\S+) (\S+)(?: (-?\d+(?:\.\d+)?))?$")


def side(pin):
    if PARTITION.match(pin):
        return "partition"
    return "top" if "/" in pin else "port"


def classify(end, start):
    end_side, start_side = side(end), side(start)
    if end_side == "partition":
        return "into partitions from ports" if start_side == "port" else (
            "into partitions from the top" if start_side == "top" else "between partitions")
    if start_side == "partition":
        return "from partitions"
    if start_side == "port":
        return "top from ports"
    return "top internal"


CLASSES = ["top internal", "top from ports", "into partitions from the top", "into partitions from ports",
           "between partitions", "from partitions"]


def read_signoff(path):
    slacks = {}
    with open(path) as facts:
        for number, line in enumerate(facts, 1):
            words = line.rstrip("\n").split("\t")
            if words[:3] != ["slack", "min", "hold"]:
                continue
            if len(words) < 7:
                sys.exit(f"{path}:{number}: a hold line with {len(words)} fields")
            try:
                slacks[words[5]] = (1000.0 * float(words[4]), words[6])
            except ValueError:
                sys.exit(f"{path}:{number}: no slack in {line!r}")
    if not slacks:
        sys.exit(f"{path}: no hold endpoint lines")
    return slacks


def read_listing(path):
    slacks = {}
    title = None
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                title = title or line.lstrip("# ")
                continue
            match = LISTING_LINE.match(line)
            if not match:
                sys.exit(f"{path}:{number}: not an endpoint line: {line!r}")
            slacks[match.group(2)] = (float(match.group(1)), match.group(3))
    if title is None:
        sys.exit(f"{path}: no header line")
    return title, slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("signoff", help="sign-off's timing/func/FF/sta.tsv")
    parser.add_argument("listings", nargs="+", help="listings of flow/scripts/hold_endpoints.tcl")
    arguments = parser.parse_args()

    signoff = read_signoff(arguments.signoff)
    for path in arguments.listings:
        title, flow = read_listing(path)
        shared = sorted(set(flow) & set(signoff))
        if not shared:
            sys.exit(f"{path}: no endpoint in common with sign-off")
        print(f"{title} ({len(shared)} endpoints shared with sign-off, {len(flow) - len(shared)} only in the flow, "
              f"{len(signoff) - len(shared)} only in sign-off)")
        print(f"  {'class':<30} {'ends':>6} {'worst flow':>10} {'worst s/o':>10} {'mean gap':>9} {'max gap':>8}  worst sign-off endpoint")
        for name in CLASSES:
            ends = [end for end in shared if classify(end, signoff[end][1]) == name]
            if not ends:
                print(f"  {name:<30} {0:>6}")
                continue
            gaps = [flow[end][0] - signoff[end][0] for end in ends]
            worst = min(ends, key=lambda end: signoff[end][0])
            print(f"  {name:<30} {len(ends):>6} {min(flow[e][0] for e in ends):>10.1f} {signoff[worst][0]:>10.1f} "
                  f"{statistics.mean(gaps):>9.1f} {max(gaps):>8.1f}  {worst} from {signoff[worst][1]}")


if __name__ == "__main__":
    main()
