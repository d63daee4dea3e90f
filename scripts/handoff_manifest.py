"""Manifest of the hand-off folder, with the commit and run of each file"""

import datetime
import hashlib
import pathlib
import re
import subprocess
import sys

LEVELS = {"engine": "tap_engine", "fading": "fading_generator", "slice": "convolver_slice"}
CORNERS = {"ss": "SS", "ff": "FF"}


def stamp(path):
    time = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
    return time.strftime("%Y-%m-%d %H:%M UTC")


def layout(level):
    return pathlib.Path(f"build/{level}/results/asap7/{level}/base/6_final.odb")


def describe(level, name):
    """View, corner or mode, and the run that made the file."""
    design = LEVELS[level]
    rest = name[len(design) + 1:]
    finish = "final-slice" if level == "slice" else f"finish-{level}"
    layout_run = f"make {finish}, layout of {stamp(layout(level))}"
    work = pathlib.Path("build/handoff_work") / level
    if rest == "gds":
        view = "GDS, partitions merged" if level == "slice" else "GDS"
        return view, "-", layout_run
    if rest == "v":
        return "netlist", "-", layout_run
    if rest == "lef":
        if level == "slice":
            return "LEF abstract", "-", f"make handoff, {stamp(work / 'views.stamp')}"
        return "LEF abstract", "-", f"make views-slice, {stamp(pathlib.Path('build/slice/views') / (level + '.stamp'))}"
    match = re.fullmatch(r"(ss|ff)\.(lib|spef)", rest)
    if match:
        corner = CORNERS[match.group(1)]
        if match.group(2) == "spef":
            return "SPEF (the kit's one extraction rule set)", corner, layout_run
        if level == "slice":
            return "Liberty", corner, f"make handoff, {stamp(work / 'views.stamp')}"
        return "Liberty", corner, f"make views-slice, {stamp(pathlib.Path('build/slice/views') / (level + '.stamp'))}"
    match = re.fullmatch(r"(budgets\.)?(func_1100|func|shift)\.(ss|ff)\.sdc", rest)
    if match:
        view = "port budgets SDC" if match.group(1) else "SDC, stand-alone"
        return view, f"{match.group(2)}, {CORNERS[match.group(3)]}", f"make handoff, {stamp(work / 'sdc.stamp')}"
    if rest in ("pins.txt", "supply.txt"):
        view = "pin map" if rest == "pins.txt" else "supply straps"
        return view, "-", f"make handoff, {stamp(work / 'boundary.stamp')}"
    if rest == "scan_chains.txt":
        return "scan chains", "-", f"make handoff, {stamp(work / 'scan.stamp')}"
    if rest == "spare_map.txt":
        return "spare map", "-", f"make handoff, {stamp(work / 'spares.stamp')}"
    if rest == "taps.txt":
        return "tap arrivals", "SS, FF", f"make taps-slice TAP_STAGE=6_final, {stamp(pathlib.Path(sys.argv[1]) / level / name)}"
    raise SystemExit(f"manifest: no description for {level}/{name}")


def main():
    folder = pathlib.Path(sys.argv[1])
    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True,
                            check=True).stdout.strip()
    rows = []
    for level in LEVELS:
        for path in sorted((folder / level).iterdir()):
            view, setting, run = describe(level, path.name)
            digest = hashlib.sha256(path.read_bytes()).hexdigest()[:16]
            rows.append((f"{level}/{path.name}", level, view, setting, digest, commit, run))
    print(f"# Hand-off views of the convolver slice, commit {commit}")
    print("# Layouts are the final ones in build/ when the hand-off was made; the run names the make target and its time.")
    header = ("file", "level", "view", "corner or mode", "sha256", "commit", "run")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())


main()
