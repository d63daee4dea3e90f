#!/usr/bin/env python3
"""Sort the failing setup endpoints of flat timing by path class.

Reads the endpoint listing that the flat timing script writes with
FLAT_ENDPOINTS set (one line a setup endpoint: slack in ps, startpoint,
endpoint) and prints, for each class, the number of endpoints, the worst
slack and its path. A line that matches no form fails the run, and so does
an endpoint that no class takes: the classes must cover every path.

Classes (runs record Speed grade):
  engine interpolator   inside an engine, into the interpolators' products
                        or sums
  engine complex gain   inside an engine, into the complex gain's registers
  engine other          any other path inside an engine
  fading Doppler filter inside the fading partition, from or into a
                        fading path's filter (its products and sums)
  fading other          any other path inside the fading partition
  crossbar accumulation inside the top, into the crossbar or the output
                        stages' accumulators
  top other             any other path inside the top
  links                 from one level into another (result buses, gain
                        points, input feeds, configuration)
  ports                 from or to the slice's own ports
"""

import argparse
import re
import sys
from collections import OrderedDict

LINE = re.compile(r"^(-?\d+(?:\.\d+)?) (\S+) (\S+)$")
PARTITION = re.compile(r"^(u_engine_\d|u_fading)/")

CLASSES = [
    "engine interpolator",
    "engine complex gain",
    "engine other",
    "fading Doppler filter",
    "fading other",
    "crossbar accumulation",
    "top other",
    "links",
    "ports",
]


def level(pin):
    """The partition instance that holds a pin, 'top' for the top's own
    cells, 'port' for a port of the slice."""
    match = PARTITION.match(pin)
    if match:
        return match.group(1)
    if "/" not in pin:
        return "port"
    return "top"


def classify(start, end):
    start_level, end_level = level(start), level(end)
    if "port" in (start_level, end_level):
        return "ports"
    if start_level != end_level:
        return "links"
    inner = end.split("/", 1)[1] if end_level != "top" else end
    if end_level.startswith("u_engine_"):
        if inner.startswith("u_interpolate_"):
            return "engine interpolator"
        if inner.startswith("u_complex_gain"):
            return "engine complex gain"
        return "engine other"
    if end_level == "u_fading":
        if re.match(r"u_path_[iq]\.", inner) or re.match(r"u_path_[iq]\.", start.split("/", 1)[1]):
            return "fading Doppler filter"
        return "fading other"
    if inner.startswith("u_crossbar") or re.match(r"u_output_\d\.acc_", inner):
        return "crossbar accumulation"
    return "top other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("endpoints", help="endpoint listing of the flat timing script")
    arguments = parser.parse_args()

    classes = OrderedDict((name, []) for name in CLASSES)
    header = None
    with open(arguments.endpoints) as listing:
        for number, line in enumerate(listing, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                header = header or line
                continue
            match = LINE.match(line)
            if not match:
                sys.exit(f"{arguments.endpoints}:{number}: not an endpoint line: {line!r}")
            slack, start, end = float(match.group(1)), match.group(2), match.group(3)
            classes[classify(start, end)].append((slack, start, end))
    if header is None:
        sys.exit(f"{arguments.endpoints}: no header line; not a listing of the flat timing script")

    total = sum(len(paths) for paths in classes.values())
    print(header.lstrip("# "))
    print(f"{'class':<22} {'endpoints':>9} {'worst (ps)':>10}  worst path")
    for name, paths in classes.items():
        if not paths:
            print(f"{name:<22} {0:>9} {'-':>10}")
            continue
        slack, start, end = min(paths)
        print(f"{name:<22} {len(paths):>9} {slack:>10.1f}  {start} -> {end}")
    print(f"{'all':<22} {total:>9}")


if __name__ == "__main__":
    main()
