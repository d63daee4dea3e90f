#!/usr/bin/env python3
"""Hold a placed partition and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

# The specification's targets for each partition
TARGETS = {
    "engine": {"utilization": 52.0, "chains": 8, "chain_max": 500, "top_layer": "M5"},
    "fading": {"utilization": 54.0, "chains": 8, "chain_max": 500, "top_layer": "M5"},
}

# Placed utilization may differ from the target by this many points
UTILIZATION_TOLERANCE = 2.0

# A macro's pin edge needs this much room to the core edge it faces (um)
PIN_EDGE_ROOM = 5.0

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
FAULTS = ["utilization", "keepout", "pin_side", "orientation", "chain", "off_chain", "layer", "turned_room"]

# DEF orientations as the matrix ((a, b), (c, d)) that takes a direction
# (x, y) of the master in R0 to (a x + b y, c x + d y) in the placed layout:
# N = R0, FN = MY, FS = MX, S = R180, W = R90 (counter-clockwise),
# E = R270, FW = MX then R90, FE = MY then R90
ORIENTATIONS = {
    "N": ((1, 0), (0, 1)), "FN": ((-1, 0), (0, 1)), "FS": ((1, 0), (0, -1)), "S": ((-1, 0), (0, -1)),
    "W": ((0, -1), (1, 0)), "E": ((0, 1), (-1, 0)), "FW": ((0, 1), (1, 0)), "FE": ((0, -1), (-1, 0)),
}
# Quarter-turned orientations place a master's width along y
TURNED = ("W", "E", "FW", "FE")

# Edges of a box as outward directions
EDGES = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}


def read_config(path, values=None):
    """The exported variables of a flow config and the files it includes.
    ifeq ($(NAME),VALUE) ... else ... endif blocks take the branch that the
    values read so far (or given with --set) select; ?= keeps a value given."""
    values = {} if values is None else values
    folder = os.path.dirname(path)
    taking = [True]
    with open(path) as config:
        for line in config:
            line = line.split("#", 1)[0].strip()
            condition = re.match(r"ifeq\s*\(\$\(([A-Z_0-9]+)\),\s*(\S*)\)$", line)
            if condition:
                taking.append(taking[-1] and values.get(condition.group(1), "") == condition.group(2))
                continue
            if line.startswith("ifeq") or line.startswith("ifneq") or line.startswith("ifdef"):
                raise SystemExit(f"{path}: condition not understood: {line}")
            if line == "else":
                taking[-1] = not taking[-1] and all(taking[:-1])
                continue
            if line == "endif":
                taking.pop()
                continue
            if not taking[-1]:
                continue
            include = re.match(r"include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)", line)
            if include:
                read_config(os.path.normpath(os.path.join(folder, include.group(1))), values)
                continue
            setting = re.match(r"(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*([:+?]?)=\s*(.*)", line)
            if setting:
                if setting.group(2) == "?" and setting.group(1) in values:
                    continue
                values[setting.group(1)] = setting.group(3).strip()
    if len(taking) != 1:
        raise SystemExit(f"{path}: ifeq without endif")
    return values


def read_lef(paths):
    """Sizes of all masters, and the signal pin rectangles of blocks."""
    sizes, pins = {}, {}
    for path in paths:
        master = pin = None
        block = use_signal = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master, block = words[1], False
                elif master and words[0] == "CLASS" and words[1] == "BLOCK":
                    block = True
                    pins[master] = []
                elif master and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[0] == "PIN":
                    pin, use_signal = words[1], True
                elif pin and words[0] == "USE":
                    use_signal = words[1] == "SIGNAL"
                elif pin and block and use_signal and words[0] == "RECT":
                    pins[master].append(tuple(float(value) for value in words[1:5]))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return sizes, pins


def read_def(path):
    """Die, rows, components, pins, special net layers and nets of a DEF."""
    design = {"components": {}, "pins": {}, "special_layers": set(), "wire_layers": set(),
              "nets": {}, "rows": []}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.match(r"-?\d+(\.\d+)?$", word)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append((float(words[3]), float(words[4])))
            elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement.extend(words)
                if words[-1] == ";":
                    read_statement(design, section, statement)
                    statement = []
    return design


def read_statement(design, section, words):
    if words[0] != "-":
        return
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        if "(" in words:
            at = words.index("(")
            design["components"][name] = {"master": words[2], "x": float(words[at + 1]),
                                          "y": float(words[at + 2]), "orient": words[at + 4],
                                          "status": words[at - 1]}
    elif section == "PINS":
        pin = {"net": words[words.index("NET") + 1].replace("\\", "") if "NET" in words else None,
               "use": words[words.index("USE") + 1] if "USE" in words else "SIGNAL",
               "layers": [words[index + 1] for index, word in enumerate(words) if word == "LAYER"]}
        if "PLACED" in words or "FIXED" in words:
            at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            pin["x"], pin["y"] = float(words[at + 2]), float(words[at + 3])
        design["pins"][name] = pin
    elif section == "SPECIALNETS":
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                design["special_layers"].add(words[index + 1])
    elif section == "NETS":
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1].replace("\\", ""), words[index + 2]))
            index += 4
        design["nets"][name] = connections
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW") and index + 1 < len(words):
                design["wire_layers"].add(words[index + 1])


def layer_rank(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else len(LAYER_ORDER)


def footprint(size, orient):
    """Placed width and height of a master: swapped when turned a quarter."""
    return (size[1], size[0]) if orient in TURNED else size


def pin_edge(size, rects):
    """The edge of a master in R0 nearest the mean position of its signal pins."""
    count = max(1, len(rects))
    pin_x = sum((rect[0] + rect[2]) / 2 for rect in rects) / count
    pin_y = sum((rect[1] + rect[3]) / 2 for rect in rects) / count
    distances = {"west": pin_x, "east": size[0] - pin_x, "south": pin_y, "north": size[1] - pin_y}
    return min(distances, key=distances.get)


def facing(edge, orient):
    """The side a master's R0 edge faces once placed in a DEF orientation."""
    (a, b), (c, d) = ORIENTATIONS[orient]
    x, y = EDGES[edge]
    turned = (a * x + b * y, c * x + d * y)
    return next(side for side, direction in EDGES.items() if direction == turned)


def edge_room(side, box, core):
    """Distance from the given side of a placed box to the core edge it faces (um)."""
    return {"west": box[0] - core[0], "east": core[2] - box[2],
            "south": box[1] - core[1], "north": core[3] - box[3]}[side]


def inject(fault, design, config, sizes, macro_pins):
    """Spoil one aspect of a good layout, to show that the check catches it."""
    components = design["components"]
    macros = sorted(name for name, part in components.items() if part["master"].startswith("fake"))
    cells = sorted(name for name, part in components.items() if not part["master"].startswith("fake"))
    if fault == "utilization":
        x_min, y_min, x_max, y_max = (float(value) for value in config["CORE_AREA"].split())
        config["CORE_AREA"] = f"{x_min} {y_min} {x_max + 10} {y_max + 10}"
    elif fault == "keepout":
        macro = components[macros[0]]
        components[cells[0]].update(x=macro["x"] + 1, y=macro["y"] + 1)
    elif fault == "pin_side":
        pin = next(name for name in sorted(design["pins"]) if name.startswith("scan_out"))
        design["pins"][pin].update(x=design["die"][0])
    elif fault == "orientation":
        macro = components[macros[0]]
        macro["orient"] = "N" if macro["orient"] == "FN" else "FN"
    elif fault == "chain":
        net = next(name for name in sorted(design["nets"]) if any(pin == "SI" for _, pin in design["nets"][name]))
        design["nets"][net] = [entry for entry in design["nets"][net] if entry[1] != "SI"]
    elif fault == "off_chain":
        # A stitched flop left off its chain: the next flop's SI takes the
        # flop's own scan input, and the flop's SI is left open
        nets = design["nets"]
        net = next(name for name in sorted(nets)
                   if any(pin == "SI" and inst.startswith(("u_", "_")) for inst, pin in nets[name]))
        skipped = next(inst for inst, pin in nets[net] if pin == "SI")
        following = next(name for name in sorted(nets) if (skipped, "QN") in nets[name])
        nets[net] = [entry for entry in nets[net] if entry != (skipped, "SI")]
        for inst, pin in [entry for entry in nets[following] if entry[1] == "SI"]:
            nets[following].remove((inst, pin))
            nets[net].append((inst, pin))
    elif fault == "layer":
        design["special_layers"].add("M6")
    elif fault == "turned_room":
        turn_to_edge(design, config, sizes, macro_pins, macros)


def turn_to_edge(design, config, sizes, macro_pins, macros):
    """Turn the first quarter-turned macro (else the first macro) within its
    footprint so that its pin edge faces the nearest core edge; if that edge
    still has PIN_EDGE_ROOM or more, slide the macro flush against it."""
    components = design["components"]
    dbu = design["dbu"]
    core = [float(value) for value in config["CORE_AREA"].split()]
    name = next((name for name in macros if components[name]["orient"] in TURNED), macros[0])
    part = components[name]
    edge = pin_edge(sizes[part["master"]], macro_pins[part["master"]])
    # Orientations that keep the footprint, quarter-turned ones stay turned
    choices = [orient for orient in ORIENTATIONS
               if (orient in TURNED) == (part["orient"] in TURNED) and orient != part["orient"]]
    width, height = footprint(sizes[part["master"]], part["orient"])
    x, y = part["x"] / dbu, part["y"] / dbu
    box = (x, y, x + width, y + height)
    orient = min(choices, key=lambda orient: edge_room(facing(edge, orient), box, core))
    side = facing(edge, orient)
    room = edge_room(side, box, core)
    if room >= PIN_EDGE_ROOM:
        dx, dy = EDGES[side]
        x, y = x + dx * room, y + dy * room
    part.update(orient=orient, x=x * dbu, y=y * dbu)


def check(level, design, config, sizes, macro_pins):
    faults = []
    target = TARGETS[level]
    dbu = design["dbu"]
    components = design["components"]
    die = [value / dbu for value in design["die"]]
    core = [float(value) for value in config["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Flow settings against the targets
    if float(config.get("FLOORPLAN_UTILIZATION", 0)) != target["utilization"]:
        faults.append(f"FLOORPLAN_UTILIZATION is {config.get('FLOORPLAN_UTILIZATION')}, not {target['utilization']}")
    if config.get("MAX_ROUTING_LAYER") != target["top_layer"]:
        faults.append(f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, not {target['top_layer']}")
    if int(config.get("SCAN_CHAINS", 0)) != target["chains"]:
        faults.append(f"SCAN_CHAINS is {config.get('SCAN_CHAINS')}, not {target['chains']}")
    if int(config.get("SCAN_CHAIN_MAX", 0)) > target["chain_max"]:
        faults.append(f"SCAN_CHAIN_MAX is {config.get('SCAN_CHAIN_MAX')}, over {target['chain_max']}")

    # Placed utilization: cells, taps and macros over the core
    placed = {name: part for name, part in components.items() if part["status"] in ("PLACED", "FIXED", "FIRM")}
    unplaced = len(components) - len(placed)
    if unplaced:
        faults.append(f"{unplaced} instances are not placed")
    missing = sorted({part["master"] for part in components.values() if part["master"] not in sizes})
    if missing:
        faults.append(f"no size for {', '.join(missing[:5])}")
    # Summed over placed footprints (a quarter turn swaps width and height, the area stays)
    area = sum(width * height for width, height in
               (footprint(sizes[part["master"]], part["orient"]) for part in components.values()
                if part["master"] in sizes))
    utilization = 100.0 * area / core_area
    if abs(utilization - target["utilization"]) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization {utilization:.1f}% is off the target {target['utilization']}% "
                      f"by more than {UTILIZATION_TOLERANCE} points")

    # Macros: inside the core, pin edges facing into it, and keep-outs
    halo_x = float(config.get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", 0))
    boxes = {}
    for name, part in components.items():
        if part["master"] not in macro_pins:
            continue
        if part["orient"] not in ORIENTATIONS:
            faults.append(f"macro {name} has no DEF orientation ({part['orient']})")
            continue
        # The DEF location is the lower-left corner of the placed footprint
        width, height = footprint(sizes[part["master"]], part["orient"])
        x, y = part["x"] / dbu, part["y"] / dbu
        boxes[name] = (x, y, x + width, y + height)
        if x < core[0] - 1e-6 or y < core[1] - 1e-6 or x + width > core[2] + 1e-6 or y + height > core[3] + 1e-6:
            faults.append(f"macro {name} leaves the core")
        side = facing(pin_edge(sizes[part["master"]], macro_pins[part["master"]]), part["orient"])
        room = edge_room(side, boxes[name], core)
        if room < PIN_EDGE_ROOM:
            faults.append(f"macro {name} faces its pins to the core edge ({room:.1f} um)")
        # Pins on a west or east edge only: the bank pairing rule reads this
        if side in ("west", "east"):
            part["pins_left"] = side == "west"

    # Banks: a row along the north edge, in pairs whose pin edges face each other
    banks = sorted((name for name, part in components.items() if part["master"] == "fakeregfile_128x64"),
                   key=lambda name: components[name]["x"])
    for index, name in enumerate(banks):
        if name in boxes and abs(boxes[name][3] - core[3]) > 0.1:
            faults.append(f"bank {name} is not on the north edge")
        if components[name].get("pins_left") != (index % 2 == 1):
            faults.append(f"bank {name} does not face its pair's channel")

    for name, part in components.items():
        if name in boxes or part["master"] not in sizes:
            continue
        width, height = footprint(sizes[part["master"]], part["orient"])
        x, y = part["x"] / dbu, part["y"] / dbu
        for macro, box in boxes.items():
            if x < box[2] + halo_x and x + width > box[0] - halo_x and y < box[3] + halo_y and y + height > box[1] - halo_y:
                faults.append(f"cell {name} is inside the keep-out of {macro}")
                break

    # Pins on their sides and layers
    # A side's patterns, with those of its second range (PIN_SIDE_EXTRA)
    sides = {side: (config.get(variable, "") + " " + config.get(variable + "_EXTRA", "")).split()
             for side, variable in
             (("west", "PIN_WEST"), ("east", "PIN_EAST"), ("north", "PIN_NORTH"), ("south", "PIN_SOUTH"))}
    sides[config.get("PIN_CLOCK_SIDE")] = sides.get(config.get("PIN_CLOCK_SIDE"), []) + [config.get("PIN_CLOCK")]
    for name, pin in design["pins"].items():
        for layer in pin["layers"]:
            if layer_rank(layer) > layer_rank(target["top_layer"]):
                faults.append(f"pin {name} is on {layer}")
        if pin["use"] != "SIGNAL":
            continue
        if "x" not in pin:
            faults.append(f"pin {name} is not placed")
            continue
        x, y = pin["x"] / dbu, pin["y"] / dbu
        placed_side = ("west" if abs(x - die[0]) < 0.5 else "east" if abs(x - die[2]) < 0.5
                       else "south" if abs(y - die[1]) < 0.5 else "north" if abs(y - die[3]) < 0.5 else None)
        wanted = [side for side, patterns in sides.items()
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if placed_side not in wanted:
            faults.append(f"pin {name} is on the {placed_side} side, not the {' or '.join(wanted) or 'no'} side")

    # Routing layers
    for layer in sorted(design["special_layers"] | design["wire_layers"]):
        if layer_rank(layer) > layer_rank(target["top_layer"]):
            faults.append(f"wires on {layer}, above {target['top_layer']}")

    faults += check_chains(design, config, target)
    return faults, utilization


def check_chains(design, config, target):
    """Walk each chain from scan_in through SI and QN to scan_out, across buffers."""
    faults = []
    components = design["components"]
    loads = defaultdict(list)
    driver_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            loads[net].append((inst, pin))
            driver_net[(inst, pin)] = net
    pin_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def reached(net, wanted_pin):
        """Pins named wanted_pin and ports reached from a net through buffers and inverters."""
        found, ports, queue, seen = [], [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if inst == "PIN":
                    ports.append(pin)
                    continue
                master = components.get(inst, {}).get("master", "")
                if pin == wanted_pin and master.startswith("SDFH"):
                    found.append(inst)
                elif re.match(r"(CK)?(BUF|INV|HB)", master) and pin == "A":
                    queue.append(driver_net.get((inst, "Y")))
        return found, ports

    flops = {name for name, part in components.items() if part["master"].startswith("SDFH")}
    # Spare flops stand unstitched; any other flop that is no scan flop is a fault
    others = sorted(name for name, part in components.items()
                    if re.match(r"(DFF|DHL|DLL|SDF)", part["master"]) and name not in flops)
    spares = [name for name in others if re.match(r"spare_\d+_flop_\d+$", name)]
    for name in others:
        if name not in spares:
            faults.append(f"{name} ({components[name]['master']}) is no scan flop")
    print(f"unstitched spare flops: {len(spares)}")
    enabled, _ = reached(pin_net.get("scan_en"), "SE")
    if set(enabled) != flops:
        faults.append(f"{len(flops - set(enabled))} scan flops without scan_en on SE")

    chain_limit = int(config["SCAN_CHAIN_MAX"])
    count = int(config["SCAN_CHAINS"])
    chained = set()
    for chain in range(count):
        net = pin_net.get(f"scan_in[{chain}]")
        length = 0
        while True:
            following, ports = reached(net, "SI")
            if f"scan_out[{chain}]" in ports and not following:
                break
            if len(following) != 1 or following[0] in chained:
                faults.append(f"chain {chain} breaks after {length} flops")
                break
            chained.add(following[0])
            length += 1
            net = driver_net.get((following[0], "QN"))
        if length > chain_limit or length > target["chain_max"]:
            faults.append(f"chain {chain} holds {length} flops, over {min(chain_limit, target['chain_max'])}")
        print(f"chain {chain}: {length} flops")
    if flops - chained:
        faults.append(f"{len(flops - chained)} scan flops on no chain")
    if count != target["chains"]:
        faults.append(f"{count} chains, not {target['chains']}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file", help="placed layout (DEF)")
    parser.add_argument("--config", help="the level's flow config (default flow/LEVEL/config.mk)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--fault", choices=FAULTS, help="spoil one aspect first; the check must then fail")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="a make variable given on the command line, such as FADING_OUTLINE=strip")
    arguments = parser.parse_args()

    given = dict(setting.split("=", 1) for setting in arguments.set)
    config = read_config(arguments.config or os.path.join("flow", arguments.level, "config.mk"), given)
    lef_folder = os.path.join(arguments.platform, "lef")
    lefs = [os.path.join(lef_folder, name) for name in sorted(os.listdir(lef_folder))
            if name.startswith("asap7sc7p5t_28_") or name.startswith("fake")]
    sizes, macro_pins = read_lef(lefs)
    design = read_def(arguments.def_file)
    if arguments.fault:
        inject(arguments.fault, design, config, sizes, macro_pins)

    faults, utilization = check(arguments.level, design, config, sizes, macro_pins)
    print(f"{arguments.level}: utilization {utilization:.1f}% (target {TARGETS[arguments.level]['utilization']}% "
          f"+-{UTILIZATION_TOLERANCE}), {len(design['components'])} instances, {len(design['pins'])} pins")
    for fault in faults[:40]:
        print(f"FAULT: {fault}")
    if len(faults) > 40:
        print(f"... and {len(faults) - 40} more")
    print("FLOORPLAN CHECK " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
