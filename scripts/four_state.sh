#!/bin/bash
# Four-state reset simulation
set -uo pipefail
[ "$#" -ge 3 ] || { echo "FAIL: usage: $0 NETLIST OUT_DIR RTL_FILES..."; exit 1; }
netlist=$1
out=$2
shift 2

fail() {
    echo "FAIL: $*"
    exit 1
}

# Check the inputs
[ -n "${SIM:-}" ] || fail "SIM, the simulation command, is not set"
[ -n "${NETLIST_SIM:-}" ] || fail "NETLIST_SIM, the netlist simulation command, is not set"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ "$#" -gt 0 ] || fail "no RTL files"
mkdir -p "$out"

# Run one design and judge its log
run() {
    local label=$1
    local log=$out/$label.log
    shift
    echo "four state: $label"
    "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || fail "the $label run ended with status $status (log $log)"
    grep -q '^PASS: control outputs known after reset$' "$log" || fail "the $label run gave no PASS line (log $log)"
}

# Simulate the RTL and the netlist
run rtl $SIM four_state_tb "$@" scripts/four_state_tb.sv
run netlist $NETLIST_SIM four_state_tb "$netlist" scripts/four_state_tb.sv
echo "PASS: res_valid, res_last, ring_out_valid and scan_out known after reset in the RTL and in $netlist"
