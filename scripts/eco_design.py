#!/usr/bin/env python3
"""Design file of the patched RTL: the files that the ECO patches change are
taken from the patched copy, the rest from the frozen tree."""

import argparse
import filecmp
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="the frozen design file")
    parser.add_argument("patched", help="folder of the patched copy")
    parser.add_argument("output", help="design file to write")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    changed = []
    files = []
    for path in design["files"]:
        copy = os.path.join(args.patched, path)
        if not os.path.exists(copy):
            raise SystemExit("%s is missing from the patched copy" % copy)
        if filecmp.cmp(path, copy, shallow=False):
            files.append(path)
        else:
            files.append(copy)
            changed.append(path)
    if not changed:
        raise SystemExit("the patches change no file of the design")

    design["files"] = files
    os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    for path in changed:
        print("patched: %s" % path)


if __name__ == "__main__":
    main()
