#!/bin/sh
# Equivalence of the ECO netlist
# Usage: tools/eco_equiv.sh RUN_DIR PATCHED_LIST PATCHED_NETLIST ECO_NETLIST BASE_NETLIST FLAG_NET LANES TECH
# Proves the synthesis of the patched RTL equal to that RTL, the ECO netlist
# equal to that synthesis, and a copy of the ECO netlist with FLAG_NET tied
# to 1 equal to the routed 3.1 netlist.
set -eu
run_dir=$1
patched_list=$2
patched=$3
eco=$4
base=$5
flag_net=$6
lanes=$7
tech=$8
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
slow_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
memory_libs=$(sed 's/^/--lib /' "$tech/memories.slow_1p08V_125C.list" | tr '\n' ' ')
liberty_files=$( (echo "$slow_lib"; cat "$tech/memories.slow_1p08V_125C.list") | sed "s/.*/'&'/" | paste -sd, -)
for file in "$patched" "$eco" "$base"; do
    [ -f "$file" ] || { echo "FAIL: eco_equiv: no netlist $file"; exit 1; }
done
[ -n "$flag_net" ] || { echo "FAIL: eco_equiv: no flag net named"; exit 1; }

# Work in the real folder, with the inputs one folder below
mkdir -p "$run_dir"
run_dir=$(realpath "$run_dir")
rm -rf "$run_dir/in"
rm -f "$run_dir/status"
mkdir -p "$run_dir/in"

# Copy the netlists
# The patched synthesis has no chains, so it and the ECO netlist's copy for
# the proof against it lose scan_out, as the RTL's reference does. The copy
# for the 3.1 proof keeps every port, with the flag's flop taken out and its
# output net tied to 1.
echo "eco_equiv: copying $patched, $eco and $base"
cp "$base" "$run_dir/in/base.v"
python3 - "$eco" "$run_dir/in/eco_tied.v" "$flag_net" "$patched" "$run_dir/in/patched.v" "$run_dir/in/eco_noscan.v" <<'PY'
import re, sys
source, tied_path, flag, patched_source, patched_path, noscan_path = sys.argv[1:]
text = open(source).read()


def without_scan_out(text):
    head, body = text.split(";", 1)
    head = re.sub(r",\s*scan_out\b", "", head)
    head = re.sub(r"\bscan_out\s*,", "", head)
    body, count = re.subn(r"\boutput\s+(\[7:0\]\s+)scan_out\s*;", r"wire \1scan_out;", body, count=1)
    if count != 1:
        print("FAIL: eco_equiv: no scan_out port to take off")
        sys.exit(1)
    return head + ";" + body


open(patched_path, "w").write(without_scan_out(open(patched_source).read()))
open(noscan_path, "w").write(without_scan_out(text))

instances = re.findall(r"^\s*(\w+)\s+(\S+)\s*\(((?:[^;])*?)\);", text, re.M | re.S)
drivers = [name for cell, name, pins in instances if re.search(r"\.Q\(\s*" + re.escape(flag) + r"\s*\)", pins)]
if len(drivers) != 1:
    print(f"FAIL: eco_equiv: {len(drivers)} flops drive {flag}, expected 1")
    sys.exit(1)
pattern = re.compile(r"^\s*\w+\s+" + re.escape(drivers[0]) + r"\s*\(.*?\);\n", re.M | re.S)
tied, count = pattern.subn("", text, count=1)
if count != 1:
    print(f"FAIL: eco_equiv: could not remove {drivers[0]}")
    sys.exit(1)
tied = re.sub(r"\nendmodule", f"\n assign {flag} = 1'b1;\nendmodule", tied, count=1)
open(tied_path, "w").write(tied)
print(f"eco_equiv: {drivers[0]} removed and {flag} tied to 1 in the copy for the 3.1 proof")
PY
cp -r "$(dirname "$patched")/stages" "$run_dir/in/stages"

# Write the reference of the patched RTL without the scan outputs
echo "eco_equiv: reference of the patched RTL ($(wc -l < "$patched_list") files, LANES=$lanes)"
gatesyn ref --top cda --lib "$slow_lib" $memory_libs -G LANES="$lanes" --remove-port scan_out \
    -o "$run_dir/in/ref.v" $(cat "$patched_list") > "$run_dir/ref.log" 2>&1 \
    || { tail -20 "$run_dir/ref.log"; echo "FAIL: eco_equiv: reference of the patched RTL"; exit 1; }

# Prove one pair: NAME GOLDEN CANDIDATE CONSTANTS HINTS BUDGET_S THREADS
# Registers are matched from a common reset. The flag has no reset and is
# matched after the first reset cycle, in which both copies load it from the
# same input.
prove() {
    name=$1
    golden=$2
    candidate=$3
    constants=$4
    hints=$5
    budget=$6
    threads=$7
    {
        if [ -f "$run_dir/in/$golden.boxes" ]; then
            echo "input_paths:"
            echo "  - ['in/$golden', 'in/$golden.boxes']"
            echo "  - ['in/$candidate', 'in/$golden.boxes']"
        else
            echo "input_paths: ['in/$golden', 'in/$candidate']"
        fi
        echo "verilog_design1_top: 'cda'"
        echo "verilog_design2_top: 'cda'"
        echo "liberty_files: [$liberty_files]"
        echo "mode: replace"
        echo "golden_x: dont_care"
        echo "coarse_cells: true"
        echo "clock: ['clk', 'ring_clk']"
        echo "control_rule: off"
        if [ -n "$constants" ]; then
            echo "constants: {$constants}"
        fi
        echo "reset: {rst_n: 0, ring_rst_n: 0}"
        echo "reset_cycles: 3"
        if [ -n "$hints" ]; then
            echo "hints: ['$hints']"
        fi
        echo "budget_wall_s: $budget"
        echo "threads: $threads"
        echo "report_json: '$name.json'"
        echo "log_file: '$name.log'"
    } > "$run_dir/$name.yaml"
    echo "eco_equiv: proving $candidate against $golden${constants:+ with $constants}"
    start=$(date +%s)
    set +e
    (cd "$run_dir" && timeout $((budget + 600)) eqcheck --config "$name.yaml" > "$name.out" 2>&1)
    code=$?
    set -e
    verdict=$(grep -o 'Verdict: [A-Z-]*' "$run_dir/$name.out" | tail -1 | cut -d' ' -f2)
    point=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["comparison"]["differences"][0]["golden"])' \
        "$run_dir/$name.json" 2> /dev/null || true)
    echo "$name ${verdict:-none} exit $code $(($(date +%s) - start)) s${point:+ at $point}" >> "$run_dir/status"
    grep 'Verdict:' "$run_dir/$name.out" | tail -1 | sed 's/^.*Verdict:/Verdict:/' | cut -c1-400
    if [ -n "$point" ]; then
        echo "eco_equiv: first difference at $point"
    fi
    echo "eco_equiv: $name took $(($(date +%s) - start)) s"
    [ "$code" -eq 0 ] && [ "$verdict" = "EQUIVALENT" ]
}

# The ECO netlist keeps the 3.1 synthesis's cells, and the patched
# synthesis drew the decision and reconstruction units anew, so their
# multipliers need a long search (23 minutes on six threads). The two routed
# netlists share every register and gate name outside the ECO, so their
# proof needs no hints, and scan_en and scan_mode stay free.
failed=0
prove synthesis ref.v patched.v "scan_en: 0" in/stages 900 4 || failed=1
prove patched patched.v eco_noscan.v "scan_en: 0" in/stages 3000 6 || failed=1
prove frozen base.v eco_tied.v "" "" 900 4 || failed=1
cat "$run_dir/status"
if [ "$failed" -ne 0 ]; then
    echo "FAIL: see $run_dir/status"
    exit 1
fi
echo "PASS: the patched synthesis equals the patched RTL, the ECO netlist equals the patched synthesis, and with the flag tied to 1 the 3.1 netlist"
