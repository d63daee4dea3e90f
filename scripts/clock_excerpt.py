"""Clock figures of the hand-off for the clock tree document, as reST"""

import pathlib
import re
import sys

folder = pathlib.Path(sys.argv[1]) / "slice"
slew_ps = float(sys.argv[2]) if len(sys.argv) > 2 else 10.0
report = (folder / "convolver_slice.taps.txt").read_text()

# Taps
taps = []
for line in report.splitlines():
    fields = line.split()
    if len(fields) == 7 and fields[0].startswith("u_"):
        taps.append((fields[0], *map(float, fields[3:])))
engines = [tap for tap in taps if tap[0].startswith("u_engine")]
fading = [tap for tap in taps if tap[0] == "u_fading"][0]

print("=============  =========  =========  =========  =========")
print("partition      SS tap     SS regs    FF tap     FF regs")
print("=============  =========  =========  =========  =========")
for name, slow_tap, slow_registers, fast_tap, fast_registers in taps:
    print(f"{name:<13}  {slow_tap:<9.1f}  {slow_registers:<9.1f}  {fast_tap:<9.1f}  {fast_registers:.1f}")
print("=============  =========  =========  =========  =========")
print()
for label, column in (("SS", 1), ("FF", 3)):
    values = [tap[column] for tap in engines]
    spread = max(values) - min(values)
    offset = fading[column] - sum(values) / len(values)
    print(f"{label}: engine taps spread {spread:.1f} ps (limit 15), fading tap {offset:+.1f} ps from the engine taps' mean")
for line in report.splitlines():
    if line.startswith(("SS:", "FF:")):
        print(line)
print()

# Insertion behind the slice's clock pin: the mean arrival at the top's
# registers from the hand-off SDC, and the clock tree paths of the Liberty
for corner in ("ss", "ff"):
    header = (folder / f"convolver_slice.func.{corner}.sdc").read_text()
    mean = float(re.search(r"Mean register clock arrival ([-0-9.]+) ps", header).group(1))
    library = (folder / f"convolver_slice.{corner}.lib").read_text()
    clock = library[library.index('pin("clk")'):]
    paths = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        block = clock[clock.index(f"timing_type : {kind}"):]
        template = re.search(r"cell_rise\((\w+)\)", block).group(1)
        values = [float(value) for value in re.search(r'values\("([^"]*)"\)', block).group(1).split(",")]
        table = library[library.index(f"lu_table_template({template})"):]
        slews = [float(value) for value in re.search(r'index_1\("([^"]*)"\)', table).group(1).split(",")]
        upper = next(index for index, slew in enumerate(slews) if slew >= slew_ps)
        lower = max(upper - 1, 0)
        share = 0.0 if upper == lower else (slew_ps - slews[lower]) / (slews[upper] - slews[lower])
        paths[kind] = values[lower] + share * (values[upper] - values[lower])
    print(f"{corner.upper()}: mean arrival at the top's registers {mean:.1f} ps; Liberty clock tree paths "
          f"{paths['min_clock_tree_path']:.1f} to {paths['max_clock_tree_path']:.1f} ps at a {slew_ps:.0f} ps slew")
