#!/usr/bin/env python3
"""Spare map of a level's layout: each spare cluster's place and cells, the
spares by function and their share of the standard-cell area.

The map is a generated report (doc/spares/LEVEL.txt, written by make
spare-maps); --check compares the committed map with the one that the
layout gives. Either way the layout must hold every cluster whole: every
spare input on its cluster's tie net, no spare output connected, the tie
net holding its cluster's pins alone, every spare flop free of the clock,
and the spares at least MIN_SHARE_PCT of the cell area."""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_lef  # noqa: E402

MIN_SHARE_PCT = 0.8
# The mix of a cluster (floorplan document, section Spare cells)
MIX = {"inv": 2, "buf": 1, "nand2": 2, "nor2": 2, "aoi22": 2, "oai22": 1, "xor2": 1, "flop": 1, "tie": 1}
FUNCTION_MASTER = {"inv": "INVx", "buf": "BUFx", "nand2": "NAND2x", "nor2": "NOR2x", "aoi22": "AOI22x",
                   "oai22": "OAI22x", "xor2": "XOR2x", "flop": "DFFHQNx", "tie": "TIELOx"}
OUTPUTS = {"inv": ["Y"], "buf": ["Y"], "nand2": ["Y"], "nor2": ["Y"], "aoi22": ["Y"], "oai22": ["Y"],
           "xor2": ["Y"], "flop": ["QN"], "tie": ["L"]}
SPARE = re.compile(r"spare_(\d+)_(tie|([a-z0-9]+)_(\d+))$")
# Cells outside the count of the cell area, as in the hold-buffer share
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def read_groups(path):
    """Members of each region group: GROUPS section lines '- NAME MEMBER ... ;'."""
    groups, section, statement = {}, False, []
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["GROUPS"]:
                section = True
            elif words[:2] == ["END", "GROUPS"]:
                break
            elif section and words:
                statement.extend(words)
                if words[-1] == ";":
                    if statement[0] == "-":
                        members = []
                        for word in statement[2:]:
                            if word in ("+", ";"):
                                break
                            members.append(word.replace("\\", ""))
                        groups[statement[1]] = members
                    statement = []
    return groups


FAULTS = ["output", "missing"]


def inject(fault, design):
    """Spoil one aspect of a good layout, to show that the check catches it."""
    spares = sorted(name for name in design["components"] if SPARE.match(name))
    if fault == "output":
        # The first spare inverter's output joins a net of the design
        inverter = next(name for name in spares if "_inv_" in name)
        net = next(name for name in sorted(design["nets"]) if not name.startswith("spare_"))
        design["nets"][net].append((inverter, "Y"))
    elif fault == "missing":
        # The first cluster's XOR2 is gone
        del design["components"][next(name for name in spares if "_xor2_" in name)]


def spare_map(level, def_path, lef_paths, fault=None):
    design = read_def(def_path)
    if fault:
        inject(fault, design)
    sizes, _ = read_lef(lef_paths)
    dbu = design["dbu"]
    faults = []
    components = design["components"]
    clusters = {}
    cell_area = spare_area = 0.0
    for name, part in components.items():
        master = part["master"]
        if master not in sizes:
            faults.append(f"no LEF size for {master}")
            continue
        width, height = sizes[master]
        if KIT_CELL.search(master) and not PHYSICAL.match(master):
            cell_area += width * height
        match = SPARE.match(name)
        if match:
            function = "tie" if match.group(2) == "tie" else match.group(3)
            if function not in MIX or not master.startswith(FUNCTION_MASTER[function]):
                faults.append(f"{name} is a {master}, no spare {function}")
                continue
            if not master.endswith("_ASAP7_75t_R"):
                faults.append(f"{name} is a {master}, not RVT")
            cluster = clusters.setdefault(int(match.group(1)), {"cells": {}, "x": [], "y": []})
            cluster["cells"].setdefault(function, []).append(name)
            cluster["x"].append(part["x"] / dbu + width / 2)
            cluster["y"].append(part["y"] / dbu + height / 2)
            spare_area += width * height
    if not clusters:
        faults.append("no spare cells")

    pin_net, inst_pins = {}, {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            inst_pins.setdefault(inst, []).append(pin)
    groups = read_groups(def_path)
    member_group = {member: group for group, members in groups.items() for member in members}

    rows = []
    for number in sorted(clusters):
        cluster = clusters[number]
        prefix = f"spare_{number:02d}"
        tie_net = f"{prefix}_low"
        counts = {function: len(cluster["cells"].get(function, [])) for function in MIX}
        for function, wanted in MIX.items():
            if counts[function] != wanted:
                faults.append(f"{prefix} holds {counts[function]} {function}, not {wanted}")
        names = [name for cells in cluster["cells"].values() for name in cells]
        tie_pins = set(design["nets"].get(tie_net, []))
        for name in names:
            function = SPARE.match(name).group(3) or "tie"
            for pin in inst_pins.get(name, []):
                net = pin_net[(name, pin)]
                if pin in OUTPUTS[function]:
                    if function == "tie" and net != tie_net:
                        faults.append(f"{name} drives {net}, not {tie_net}")
                    elif function != "tie":
                        faults.append(f"{name}/{pin} drives {net}: a spare output is connected")
                elif net != tie_net:
                    faults.append(f"{name}/{pin} is on {net}, not on {tie_net}")
        if any(inst not in names for inst, _ in tie_pins if inst != "PIN"):
            faults.append(f"{tie_net} reaches cells outside its cluster")
        for flop in cluster["cells"].get("flop", []):
            if pin_net.get((flop, "CLK")) != tie_net:
                faults.append(f"{flop}/CLK is not tied")
        group_names = sorted({member_group.get(name, "") for name in names})
        if len(group_names) != 1:
            faults.append(f"{prefix} is split over groups {group_names}")
        x = sum(cluster["x"]) / len(cluster["x"])
        y = sum(cluster["y"]) / len(cluster["y"])
        spread = max(math.hypot(cx - x, cy - y) for cx, cy in zip(cluster["x"], cluster["y"]))
        rows.append((prefix, x, y, spread, len(names), group_names[0] if len(group_names) == 1 else "?"))

    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    if share < MIN_SHARE_PCT:
        faults.append(f"spares take {share:.2f}% of the cell area, under {MIN_SHARE_PCT}%")

    lines = [f"Spare map of the {level} level, generated by scripts/spare_map.py from the final layout (do not edit)",
             "",
             "cluster    x (um)   y (um)  spread (um)  cells  group"]
    for prefix, x, y, spread, count, group in rows:
        lines.append(f"{prefix:9} {x:8.2f} {y:8.2f} {spread:12.2f} {count:6d}  {group or '-'}")
    lines.append("")
    totals = {function: sum(len(c["cells"].get(function, [])) for c in clusters.values()) for function in MIX}
    lines.append("cells by function: " + ", ".join(f"{function} {count}" for function, count in totals.items()))
    flops = sorted(name for c in clusters.values() for name in c["cells"].get("flop", []))
    lines.append(f"spare flops (unstitched, clock pin tied): {len(flops)}")
    lines.append(f"clusters: {len(clusters)}, spare cells: {sum(totals.values())}, "
                 f"spare area {spare_area:.2f} um2 of {cell_area:.1f} um2 of standard cells "
                 f"(without macros, taps and fill): {share:.2f}% (at least {MIN_SHARE_PCT}%)")
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--check", metavar="MAP", help="the committed map, which must equal the layout's")
    parser.add_argument("--output", metavar="MAP", help="write the map here")
    parser.add_argument("--fault", choices=FAULTS, help="spoil one aspect first; the check must then fail")
    arguments = parser.parse_args()
    lines, faults = spare_map(arguments.level, arguments.def_file, arguments.lef, arguments.fault)
    text = "\n".join(lines) + "\n"
    for fault in faults[:50]:
        print(f"FAULT: {fault}")
    if arguments.output:
        with open(arguments.output, "w") as output:
            output.write(text)
    if arguments.check:
        committed = open(arguments.check).read() if os.path.exists(arguments.check) else ""
        if committed != text:
            print(f"FAULT: {arguments.check} differs from the map that {arguments.def_file} gives")
            faults.append("map differs")
    print(lines[-1])
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
