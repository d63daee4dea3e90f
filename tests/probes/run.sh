#!/bin/sh
# Every run of the slice bench with the inner checks: run.sh [RUN ...], from the repository root
set -e

# The slice's design file, or DESIGN=another one
design=${DESIGN:-designs/slice.json}
work=build/verif3/probes
mkdir -p "$work"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module slice_probe_tb \
    -Mdir "$work/obj" $(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design") \
    macros/fakeregfile_128x64.v macros/fakeram7_128x64.v macros/fakeram7_256x32.v \
    tb/ICGx2_ASAP7_75t_R.v tb/slice_tb.sv tests/probes/engine_probe.sv tests/probes/slice_probe_tb.sv \
    > "$work/build.log" 2>&1

runs=${*:-$(python3 -c "import json, sys; print(' '.join(arg.split('=')[1] for arg in json.load(open(sys.argv[1]))['bench']['plusargs']))" "$design")}
failed=0
for run in $runs; do
    # The windows in which the partition clocks must be stopped
    extra=
    [ "$run" = parking ] && extra=+parking
    [ "$run" = idle ] && extra="+quiet_from=1191 +quiet_to=4643"
    "$work/obj/Vslice_probe_tb" +test="$run" $extra > "$work/$run.log" 2>&1 || true
    echo "$run: $(grep -E '^BENCH' "$work/$run.log") $(grep -E '^PROBE (PASS|FAIL)' "$work/$run.log")"
    grep -q '^BENCH PASS' "$work/$run.log" && grep -q '^PROBE PASS' "$work/$run.log" || failed=$((failed + 1))
done
[ "$failed" -eq 0 ]
