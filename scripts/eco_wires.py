#!/usr/bin/env python3
"""Wire check of a metal-only ECO: the ECO's DEF against the released one.

Every cell stays as released (name, master, place, orientation and status,
fill included), and so do the pins and the supply nets. Every net that the
ECO stage does not list as changed keeps its connections and its wires,
shape for shape. The changed nets' shapes are compared layer by layer, and
each metal or via layer whose shapes differ is listed: each is a mask. A
via counts on its cut layer and on the two metal layers that it joins."""

import argparse
import re
import sys
from collections import Counter

FAULTS = ["unchanged_wire", "moved_cell"]
KEYWORDS = {"RECT", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "SHAPE"}


def read_def(path):
    """Statements of the sections that the check compares, by name."""
    sections = {"COMPONENTS": {}, "PINS": {}, "SPECIALNETS": {}, "NETS": {}, "VIAS": {}}
    section, statement = None, []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in sections:
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            statement.extend(words)
            if words[-1] == ";":
                if statement[0] == "-":
                    sections[section][statement[1]] = statement[2:]
                statement = []
    return sections


def connections(words):
    found, index = [], 0
    while index + 3 < len(words) and words[index] == "(":
        found.append((words[index + 1], words[index + 2]))
        index += 4
    return sorted(found), words[index:]


def via_layers(name, vias):
    """Cut and metal layers of a via, from its name (VIAxy) or the DEF's VIAS section."""
    match = re.match(r"VIA(\d)(\d)", name)
    if match:
        low, high = match.groups()
        return [f"V{low}", f"M{low}", f"M{high}"]
    words = vias.get(name, [])
    return sorted({word for word in words if re.match(r"(M|V)\d$", word)}) or [f"via {name}"]


def shapes(words, vias):
    """The routing of a net as a multiset of (layer, shape) pairs."""
    found = Counter()
    index = 0
    while index < len(words):
        if words[index] in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            layer = words[index + 1]
            index += 2
            points, last = [], None
            while index < len(words) and words[index] not in ("NEW", "+", ";"):
                word = words[index]
                if word == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    if last is not None:
                        values = [last[k] if value == "*" and k < 2 else value for k, value in enumerate(values)]
                    last = values
                    points.append(tuple(values))
                    index = close + 1
                elif word == "RECT":
                    close = words.index(")", index)
                    found[(layer, ("RECT", tuple(points[-1:]), tuple(words[index + 2:close])))] += 1
                    index = close + 1
                elif word in KEYWORDS:
                    index += 2
                elif re.match(r"-?\d+$", word):
                    index += 1
                else:
                    for via_layer in via_layers(word, vias):
                        found[(via_layer, ("VIA", word, tuple(points[-1:])))] += 1
                    index += 1
            if len(points) > 1:
                found[(layer, ("WIRE", tuple(points)))] += 1
        else:
            index += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released", help="the released final DEF")
    parser.add_argument("eco", help="the ECO's final DEF")
    parser.add_argument("--changed", required=True, help="the ECO stage's report, whose 'changed net' lines list the changed nets")
    parser.add_argument("--fault", choices=FAULTS, help="spoil the ECO's layout first; the check must then fail")
    arguments = parser.parse_args()

    changed = set()
    for line in open(arguments.changed):
        match = re.match(r"\s*changed net (\S+)$", line)
        if match:
            changed.add(match.group(1))
    if not changed:
        raise SystemExit(f"FAULT: {arguments.changed} lists no changed net")

    released = read_def(arguments.released)
    eco = read_def(arguments.eco)
    names = lambda name: name.replace("\\", "")
    changed_def = {name for name in eco["NETS"] if names(name) in changed} | \
                  {name for name in released["NETS"] if names(name) in changed}

    if arguments.fault == "unchanged_wire":
        name = next(name for name in sorted(eco["NETS"]) if name not in changed_def and "ROUTED" in eco["NETS"][name])
        words = list(eco["NETS"][name])
        at = words.index("ROUTED") + 3
        words[at] = str(int(words[at]) + 36)
        eco["NETS"][name] = words
    elif arguments.fault == "moved_cell":
        name = sorted(eco["COMPONENTS"])[0]
        words = list(eco["COMPONENTS"][name])
        at = words.index("(") + 1
        words[at] = str(int(words[at]) + 54)
        eco["COMPONENTS"][name] = words

    faults = []
    for section, label in (("COMPONENTS", "cell"), ("PINS", "pin"), ("SPECIALNETS", "supply net")):
        before, after = released[section], eco[section]
        for name in sorted(set(before) | set(after)):
            if before.get(name) != after.get(name):
                state = "added" if name not in before else "removed" if name not in after else "changed"
                faults.append(f"{label} {names(name)} {state}")

    unchanged = 0
    for name in sorted(set(released["NETS"]) | set(eco["NETS"])):
        if name in changed_def:
            continue
        before, after = released["NETS"].get(name), eco["NETS"].get(name)
        if before is None or after is None:
            faults.append(f"net {names(name)} {'added' if before is None else 'removed'}, and the stage lists no change of it")
            continue
        before_pins, before_route = connections(before)
        after_pins, after_route = connections(after)
        if before_pins != after_pins:
            faults.append(f"net {names(name)} has other pins, and the stage lists no change of it")
        elif shapes(before_route, released["VIAS"]) != shapes(after_route, eco["VIAS"]):
            faults.append(f"net {names(name)} has other wires, and the stage lists no change of it")
        else:
            unchanged += 1

    released_shapes, eco_shapes = Counter(), Counter()
    for name in changed_def:
        if name in released["NETS"]:
            released_shapes += shapes(connections(released["NETS"][name])[1], released["VIAS"])
        if name in eco["NETS"]:
            eco_shapes += shapes(connections(eco["NETS"][name])[1], eco["VIAS"])
    layers = sorted({layer for layer, _ in released_shapes} | {layer for layer, _ in eco_shapes},
                    key=lambda layer: (int(layer[1:]) if layer[1:].isdigit() else 99, layer[0]))
    masks = []
    rows = []
    for layer in layers:
        before = Counter({key: count for key, count in released_shapes.items() if key[0] == layer})
        after = Counter({key: count for key, count in eco_shapes.items() if key[0] == layer})
        differs = before != after
        if differs:
            masks.append(layer)
        rows.append(f"{layer:6} {sum(before.values()):16d} {sum(after.values()):11d}  {'changed' if differs else 'same'}")

    print(f"Wire check of the metal-only ECO (scripts/eco_wires.py): {arguments.eco} against {arguments.released}")
    print(f"cells: {len(eco['COMPONENTS'])} in the ECO layout, {len(released['COMPONENTS'])} released; "
          f"pins: {len(eco['PINS'])}; supply nets: {len(eco['SPECIALNETS'])}")
    print(f"nets: {len(changed_def)} changed as the stage lists them, {unchanged} others with the released pins and wires")
    print("shapes of the changed nets by layer:")
    print("layer  released shapes  ECO shapes")
    for row in rows:
        print(row)
    print(f"masks changed (metal and via layers): {' '.join(masks) if masks else 'none'}")
    for fault in faults[:50]:
        print(f"FAULT: {fault}")
    if len(faults) > 50:
        print(f"FAULT: {len(faults) - 50} more")
    print("ECO WIRES FAIL" if faults else "ECO WIRES PASS: every cell, pin, supply net and unchanged wire as released")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
