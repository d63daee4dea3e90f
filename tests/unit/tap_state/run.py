#!/usr/bin/env python3
"""A 1 m/s drift through tap_state, against the frames at which its phase must step."""

import math
import os
import re
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
WORK = os.path.join(REPOSITORY, "build", "verif3", "unit_tap_state")

# 1 m/s moves a path's delay by 1/c seconds per second, which is as many
# samples per sample: 3.336e-9, or 14.33 units of 2^-32. The register
# takes whole units, so 14 is the nearest (0.98 m/s).
SPEED_OF_LIGHT = 299792458.0
RATE = round(2 ** 32 / SPEED_OF_LIGHT)
PHASE_UNIT = 1 << 25
DELAY = 100
PHASE = 126
STEPS = 3

# Every write lands at the second frame boundary after the last one
COMMIT_FRAME = 2


def expected_steps():
    """(frame, D, p) at each change of the position's D and p."""
    steps = [(COMMIT_FRAME, DELAY, PHASE)]
    start = (DELAY << 7 | PHASE) * PHASE_UNIT
    for step in range(1, STEPS + 1):
        frames = math.ceil(step * PHASE_UNIT / RATE)
        position = start + frames * RATE
        assert (start + (frames - 1) * RATE) // PHASE_UNIT < position // PHASE_UNIT
        steps.append((COMMIT_FRAME + frames, position >> 32, (position >> 25) & 0x7F))
    return steps


def main():
    assert RATE == 14
    expected = expected_steps()
    last = expected[-1][0] + 1000
    os.makedirs(WORK, exist_ok=True)
    subprocess.run(["verilator", "--binary", "--timing", "-j", "3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "--top-module", "drift_tb", "-Mdir", os.path.join(WORK, "obj"),
                    "tests/unit/tap_state/drift_tb.sv", "rtl/tap_state.v"],
                   cwd=REPOSITORY, check=True, stdout=subprocess.DEVNULL)
    output = subprocess.run([os.path.join(WORK, "obj", "Vdrift_tb"), "+rate_fine=%d" % RATE,
                             "+delay=%d" % DELAY, "+phase=%d" % PHASE, "+frames=%d" % last],
                            cwd=REPOSITORY, check=True, capture_output=True, text=True).stdout
    seen = [tuple(int(value) for value in match) for match in
            re.findall(r"^STEP frame (\d+) D (\d+) p (\d+) enable 1$", output, re.M)]
    for frame, delay, phase in expected:
        print("frame %8d: D %d p %3d expected" % (frame, delay, phase))
    for frame, delay, phase in seen:
        print("frame %8d: D %d p %3d seen" % (frame, delay, phase))
    if seen == expected:
        print("PASS: %d phase steps at %d units of 2^-32 per frame" % (STEPS, RATE))
        return 0
    print("FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
