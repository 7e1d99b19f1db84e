#!/bin/bash
# Withdrawn capture macro check
set -uo pipefail
withdrawn=RM_IHPSG13_1P_2048x64_c2_bm_bist
capture=RM_IHPSG13_1P_512x64_c2_bm_bist
faults=0

[ "$#" -gt 0 ] || { echo "FAIL: no netlists given"; exit 1; }

# Count the withdrawn shape and the capture banks in each netlist
for netlist in "$@"; do
    if [ ! -s "$netlist" ]; then
        echo "FAIL: no netlist $netlist"
        faults=$((faults + 1))
        continue
    fi
    if ! grep -q '^ *module cda *(' "$netlist"; then
        echo "FAIL: $netlist has no module cda"
        faults=$((faults + 1))
        continue
    fi
    found=$(grep -cw "$withdrawn" "$netlist")
    banks=$(grep -cE "^ *$capture +[^ ]+ *\(" "$netlist")
    echo "no withdrawn: $netlist: $found lines name $withdrawn, $banks capture banks"
    if [ "$found" -ne 0 ]; then
        grep -nw "$withdrawn" "$netlist" | head -5
        echo "FAIL: $netlist names $withdrawn"
        faults=$((faults + 1))
    elif [ "$banks" -ne 4 ]; then
        echo "FAIL: $netlist has $banks instances of $capture, expected 4"
        faults=$((faults + 1))
    fi
done

if [ "$faults" -ne 0 ]; then
    echo "FAIL: $faults of $# netlists"
    exit 1
fi
echo "PASS: no $withdrawn in $# netlists"
