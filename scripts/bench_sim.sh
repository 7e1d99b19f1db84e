#!/bin/sh
# Bench runs in the project's simulator
# Usage: scripts/bench_sim.sh OUT [+plusargs...]
# Runs every bench run that design.json lists through the simulator entry
# point, and fails unless each run ends in BENCH PASS.
set -e
out=$1
shift
mkdir -p "$out"

# Read the RTL, bench files and runs
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
runs=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['plusargs']))")
period=$(python3 -c "import json; print([c['period_ns'] for c in json.load(open('design.json'))['clocks'] if c['port'] == 'clk'][0])")
if [ -z "$rtl" ] || [ -z "$bench" ] || [ -z "$runs" ] || [ -z "$period" ]; then
    echo "FAIL: design.json lists no RTL, bench files, runs or clk period"
    exit 1
fi

# Run each
echo "bench sim: clk period $period ns from design.json"
failed=0
count=0
for run in $runs; do
    name=${run#+test=}
    count=$((count + 1))
    if "${SIM:-tools/sim}" cda_tb "$run" +period_ns="$period" "$@" $rtl $bench > "$out/$name.log" 2>&1 \
        && [ "$(tail -1 "$out/$name.log")" = "BENCH PASS" ]; then
        echo "bench sim: $name passed"
    else
        echo "bench sim: $name FAILED, see $out/$name.log"
        tail -3 "$out/$name.log"
        failed=$((failed + 1))
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "FAIL: $failed of $count bench runs failed in the simulator"
    exit 1
fi
echo "PASS: $count bench runs in the simulator"
