#!/bin/bash
# Scan capture simulation
set -uo pipefail
[ "$#" -ge 3 ] && [ "$#" -le 4 ] || { echo "FAIL: usage: $0 NETLIST CHAIN_LIST OUT_DIR [held-fault]"; exit 1; }
netlist=$1
chain_list=$2
out=$3
expect=${4:-pass}
patterns=${CAPTURE_PATTERNS:-16}
limit=${CAPTURE_TIME_LIMIT:-600}

fail() {
    echo "FAIL: $*"
    exit 1
}

# Check the inputs
[ -n "${NETLIST_SIM:-}" ] || fail "NETLIST_SIM, the netlist simulation command, is not set"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$chain_list" ] || fail "no chain list $chain_list"
[ "$expect" = pass ] || [ "$expect" = held-fault ] || fail "unknown expectation $expect"
mkdir -p "$out"
rm -f "$out/capture_map.sv" "$out/capture_map.txt" "$out/scan_capture.log"

# Read the chain lengths that stitching wrote
lengths=()
while read -r index count; do
    lengths[$index]=$count
done < <(sed -n 's/^scan: chain \([0-9]\+\) has \([0-9]\+\) flops$/\1 \2/p' "$chain_list")
[ "${#lengths[@]}" -eq 8 ] || fail "$chain_list lists ${#lengths[@]} chains, expected 8"
echo "scan capture: $netlist, chains of ${lengths[*]} flops from $chain_list"

# Map every flop to its chain position and clock gate
python3 scripts/scan_capture_map.py "$netlist" "$out" | tee "$out/map.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the netlist could not be mapped (log $out/map.log)"
for index in 0 1 2 3 4 5 6 7; do
    [ -n "${lengths[$index]:-}" ] || fail "$chain_list has no length for chain $index"
    grep -q "^scan capture map: chain $index has ${lengths[$index]} flops on " "$out/map.log" \
        || fail "chain $index of the netlist is not the ${lengths[$index]} flops of $chain_list"
done

# Shift, capture and unload
log=$out/scan_capture.log
echo "scan capture: $patterns patterns, time limit $limit s"
start=$SECONDS
timeout --kill-after=30 "$limit" $NETLIST_SIM scan_capture_tb "$netlist" "$out/capture_map.sv" scripts/scan_capture_tb.sv \
    "+patterns=$patterns" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
echo "scan capture: simulation took $((SECONDS - start)) s"
[ "$status" -ne 124 ] || fail "the scan capture run passed its time limit of $limit s (log $log)"

# Judge a run on a good netlist
if [ "$expect" = pass ]; then
    [ "$status" -eq 0 ] || fail "the scan capture run ended with status $status (log $log)"
    grep -q '^PASS: capture holds closed groups and loads the rest$' "$log" \
        || fail "the scan capture run gave no PASS line (log $log)"
    echo "PASS: scan capture of $patterns patterns on eight chains of ${lengths[*]} flops"
    exit 0
fi

# Judge a run on a netlist whose gates stay open in capture
# It must fail only because flops behind closed gates loaded, each seen once
# on scan_out, with the minimum gate counts reached.
[ "$status" -ne 0 ] || fail "the scan capture run passed on $netlist"
counts=$(sed -n 's/^mismatches: load \([0-9]*\), reset \([0-9]*\), unknown \([0-9]*\), held flops that loaded \([0-9]*\), loaded flops \([0-9]*\), other \([0-9]*\), unload \([0-9]*\)$/\1 \2 \3 \4 \5 \6 \7/p' "$log")
[ -n "$counts" ] || fail "the scan capture run gave no mismatch counts (log $log)"
read -r load reset unknown held loaded other unload <<< "$counts"
[ "$held" -gt 0 ] || fail "no flop behind a closed gate loaded (log $log)"
[ $((load + reset + unknown + loaded + other)) -eq 0 ] \
    || fail "mismatches other than held flops that loaded: load $load, reset $reset, unknown $unknown, loaded $loaded, other $other (log $log)"
[ "$unload" -eq "$held" ] || fail "$unload bits unloaded wrong, but $held flops loaded behind closed gates (log $log)"
if grep -q '^FAIL: \(branch gates closed\|[0-9]* units with group gates\|flops held and loaded\)' "$log"; then
    fail "the run did not reach the minimum gate counts (log $log)"
fi
echo "PASS: scan capture fails on $netlist as expected: $held flops behind closed gates loaded"
