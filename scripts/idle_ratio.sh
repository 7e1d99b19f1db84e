#!/bin/bash
# Idle power ratio
set -uo pipefail
[ "$#" -ge 4 ] || { echo "FAIL: usage: $0 NETLIST DATABASE OUT_DIR 'BENCH_FILES'"; exit 1; }
netlist=$1
database=$2
out=$3
read -r -a bench <<< "$4"
scope=power_window.bench.dut

fail() {
    echo "FAIL: $*"
    exit 1
}

# Check the inputs
[ -n "${NETLIST_SIM:-}" ] || fail "NETLIST_SIM, the netlist simulation command, is not set"
[ -n "${SIM_ACTIVITY:-}" ] || fail "SIM_ACTIVITY, the simulator's activity options, is not set"
[ -n "${PNR:-}" ] || fail "PNR, the place-and-route command, is not set"
for file in "$netlist" "$database" "${bench[@]}"; do
    [ -f "$file" ] || fail "no file $file"
done
mkdir -p "$out"

# Read the core period
period=$(python3 -c "import json; print([c['period_ns'] for c in json.load(open('design.json'))['clocks'] if c['port'] == 'clk'][0])") \
    || fail "design.json gives no clk period"
echo "idle ratio: clk period $period ns from design.json"

# Run the whole workload on the netlist for its windows
echo "idle ratio: workload on $netlist"
log=$out/workload.log
$NETLIST_SIM cda_tb "$netlist" "${bench[@]}" +test=workload +period_ns="$period" 2>&1 | tee "$log" \
    | grep --line-buffered -E '^\[|^FIGURE|^BENCH'
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || fail "the workload run ended with status $status (log $log)"
[ "$(tail -n 1 "$log")" = "BENCH PASS" ] || fail "the workload run did not end with BENCH PASS (log $log)"

# Read the window figures
figure() {
    sed -n "s/^FIGURE $1 \([0-9.]\+\)$/\1/p" "$log" | tail -n 1
}
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
load_start=$(figure load_start_ns)
load_end=$(figure load_end_ns)
for name in idle_start idle_end load_start load_end; do
    [ -n "${!name}" ] || fail "the workload run printed no FIGURE ${name}_ns"
done
awk -v a="$idle_start" -v b="$idle_end" -v c="$load_start" -v d="$load_end" 'BEGIN { exit !(a < b && c < d) }' \
    || fail "a window ends before it starts"
echo "idle ratio: idle window $idle_start to $idle_end ns, full-load window $load_start to $load_end ns"

# Record the activity of one window
# The window starts where the activity file begins and ends where the run is
# stopped, so the file's duration must equal the window.
window() {
    local label=$1 start=$2 end=$3
    local saif=$out/$label.saif
    local from_ps options duration expected
    from_ps=$(awk -v t="$start" 'BEGIN { printf "%d", t * 1000 + 0.5 }')
    options=$(sed -e "s|\bSAIF\b|$saif|; s|\bSCOPE\b|$scope|; s|\bFROM_PS\b|$from_ps|" <<< "$SIM_ACTIVITY")
    echo "idle ratio: $label window on $netlist"
    rm -f "$saif"
    $NETLIST_SIM power_window "$netlist" "${bench[@]}" scripts/power_window.sv +test=workload +period_ns="$period" \
        +window_end_ns="$end" $options 2>&1 | tee "$out/$label.log" | grep --line-buffered '^\['
    status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || fail "the $label window run ended with status $status (log $out/$label.log)"
    grep -q 'BENCH FAIL\|^ERROR' "$out/$label.log" && fail "the bench failed inside the $label window (log $out/$label.log)"
    [ -s "$saif" ] || fail "the $label window run wrote no activity file"
    duration=$(sed -n 's/^(DURATION \([0-9]\+\))$/\1/p' "$saif")
    expected=$(awk -v a="$start" -v b="$end" 'BEGIN { printf "%d", (b - a) * 1000 + 0.5 }')
    [ "$duration" = "$expected" ] || fail "$saif lasts ${duration:-nothing} ps, the window $expected ps"
}
window idle "$idle_start" "$idle_end"
window load "$load_start" "$load_end"

# Compare the standard-cell power of both windows
echo "idle ratio: power of both windows on $database"
DB=$database IDLE_SAIF=$out/idle.saif LOAD_SAIF=$out/load.saif SPEF=$out/extracted.spef $PNR scripts/idle_power.tcl 2>&1 | tee "$out/power.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || fail "the power run ended with status $status (log $out/power.log)"
grep -q '^PASS: ' "$out/power.log" || fail "the power run gave no PASS line (log $out/power.log)"
echo "PASS: $(sed -n 's/^idle power: idle .* is \(.*\)$/idle ratio \1/p' "$out/power.log")"
