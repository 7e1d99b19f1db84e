#!/bin/bash
# Scan shift simulation
set -uo pipefail
[ "$#" -ge 3 ] || { echo "FAIL: usage: $0 NETLIST CHAIN_LIST OUT_DIR"; exit 1; }
netlist=$1
chain_list=$2
out=$3

fail() {
    echo "FAIL: $*"
    exit 1
}

# Check the inputs
[ -n "${NETLIST_SIM:-}" ] || fail "NETLIST_SIM, the netlist simulation command, is not set"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$chain_list" ] || fail "no chain list $chain_list"
mkdir -p "$out"

# Read the chain lengths that stitching wrote
lengths=()
while read -r index count; do
    lengths[$index]=$count
done < <(sed -n 's/^scan: chain \([0-9]\+\) has \([0-9]\+\) flops$/\1 \2/p' "$chain_list")
[ "${#lengths[@]}" -eq 8 ] || fail "$chain_list lists ${#lengths[@]} chains, expected 8"
plusargs=()
for index in 0 1 2 3 4 5 6 7; do
    [ -n "${lengths[$index]:-}" ] || fail "$chain_list has no length for chain $index"
    plusargs+=("+length$index=${lengths[$index]}")
done
echo "scan shift: $netlist, chains of ${lengths[*]} flops from $chain_list"

# Match the chains to the flops of the netlist
# Spare flops keep their clock tied low and lie on no chain, so they are left
# out by name. Every other flop must be a scan flop on a listed chain.
flop_list=$out/flops.txt
grep -E '^\s*sg13g2_[a-z]*df[a-z]*_[0-9]+\s' "$netlist" | awk '{print $1, $2}' > "$flop_list" \
    || fail "no flops found in $netlist"
spare_flops=$(grep -c ' spare_' "$flop_list" || true)
chained=0
for index in 0 1 2 3 4 5 6 7; do
    chained=$((chained + lengths[index]))
done
scan_flops=$(grep -v ' spare_' "$flop_list" | grep -c '^sg13g2_sdf' || true)
plain_flops=$(grep -v ' spare_' "$flop_list" | grep -vc '^sg13g2_sdf' || true)
[ "$plain_flops" -eq 0 ] || fail "$plain_flops flops of $netlist are not scan flops and not spares"
[ "$scan_flops" -eq "$chained" ] || fail "$netlist has $scan_flops scan flops, the chains list $chained"
grep ' spare_' "$flop_list" | grep -q '^sg13g2_sdf' && fail "a spare flop of $netlist is a scan flop"
echo "scan shift: $scan_flops scan flops on the chains, $spare_flops spare flops left out"

# Shift through every chain
log=$out/scan_shift.log
$NETLIST_SIM scan_shift_tb "$netlist" scripts/scan_shift_tb.sv "${plusargs[@]}" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# Judge the run
[ "$status" -eq 0 ] || fail "the scan shift run ended with status $status (log $log)"
grep -q '^PASS: eight chains shift$' "$log" || fail "the scan shift run gave no PASS line (log $log)"
echo "PASS: scan shift through eight chains of ${lengths[*]} flops"
