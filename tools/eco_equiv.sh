#!/bin/sh
# Equivalence of an ECO netlist with the patched and the frozen RTL
# Usage: tools/eco_equiv.sh RUN_DIR FROZEN_LIST PATCHED_LIST NETLIST STAGES LANES TECH
set -eu
run_dir=$1
frozen_list=$2
patched_list=$3
netlist=$4
stages=$5
lanes=$6
tech=$7
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
slow_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
memory_libs=$(sed 's/^/--lib /' "$tech/memories.slow_1p08V_125C.list" | tr '\n' ' ')
liberty_files=$( (echo "$slow_lib"; cat "$tech/memories.slow_1p08V_125C.list") | sed "s/.*/'&'/" | paste -sd, -)

# Work in the real folder, with the inputs one folder below
mkdir -p "$run_dir"
run_dir=$(realpath "$run_dir")
rm -rf "$run_dir/in"
rm -f "$run_dir/status"
mkdir -p "$run_dir/in"

# Write a reference: SIDE FILELIST
reference() {
    echo "eco_equiv: reference of the $1 RTL ($(wc -l < "$2") files, LANES=$lanes)"
    gatesyn ref --top cda --lib "$slow_lib" $memory_libs -G LANES="$lanes" \
        --findings "$run_dir/$1.findings" -o "$run_dir/in/$1.v" $(cat "$2") \
        > "$run_dir/$1.ref.log" 2>&1 \
        || { tail -20 "$run_dir/$1.ref.log"; echo "FAIL: reference of the $1 RTL"; exit 1; }
}

reference frozen "$frozen_list"
reference patched "$patched_list"

# Copy the netlist and its stages
echo "eco_equiv: copying $netlist"
cp "$netlist" "$run_dir/in/net.v"
cp -r "$stages" "$run_dir/in/stages"

# Prove the netlist against one reference: NAME CONSTANTS
# The reference leaves x where the RTL reads past an array end or leaves a
# start value open, so an x of the RTL may take any value. Without a named
# reset no relation between the registers is found.
prove() {
    name=$1
    constants=$2
    {
        echo "input_paths:"
        echo "  - ['in/$name.v', 'in/$name.v.boxes']"
        echo "  - ['in/net.v', 'in/$name.v.boxes']"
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
        echo "hints: ['in/stages']"
        echo "budget_wall_s: 900"
        echo "threads: 4"
        echo "report_json: '$name.json'"
        echo "log_file: '$name.log'"
    } > "$run_dir/$name.yaml"
    echo "eco_equiv: proving the netlist against the $name RTL${constants:+ with $constants}"
    start=$(date +%s)
    set +e
    (cd "$run_dir" && timeout 1200 eqcheck --config "$name.yaml" > "$name.out" 2>&1)
    code=$?
    set -e
    verdict=$(grep -o 'Verdict: [A-Z-]*' "$run_dir/$name.out" | tail -1 | cut -d' ' -f2)
    point=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["comparison"]["differences"][0]["golden"])' \
        "$run_dir/$name.json" 2> /dev/null || true)
    echo "$name ${verdict:-none} exit $code $(($(date +%s) - start)) s${point:+ at $point}" >> "$run_dir/status"
    grep 'Verdict:' "$run_dir/$name.out" | tail -1 | sed 's/^.*Verdict:/Verdict:/' | cut -c1-400
    python3 - "$run_dir/$name.json" 2> /dev/null <<'PY' || true
import json, sys
report = json.load(open(sys.argv[1]))
counted = report["counted"]
compared = report["comparison"]["compare_points_compared"]
others = compared - counted["outputs_compared"] - counted["box_pins_compared"]
print("eco_equiv: %d points compared (%d outputs, %d macro pins, %d other pins);"
      " %d and %d registers and gate latches"
      % (compared, counted["outputs_compared"], counted["box_pins_compared"], others,
         counted["stores"][0], counted["stores"][1]))
PY
    if [ -n "$point" ]; then
        echo "eco_equiv: first difference at $point"
    fi
    echo "eco_equiv: $name took $(($(date +%s) - start)) s"
    [ "$code" -eq 0 ] && [ "$verdict" = "EQUIVALENT" ]
}

# The patched RTL with the scan inputs free, then the frozen RTL in
# functional mode, where the two RTLs must agree
failed=0
prove patched "" || failed=1
prove frozen "scan_en: 0, scan_mode: 0" || failed=1
if [ "$failed" -ne 0 ]; then
    echo "FAIL: see $run_dir/status"
    cat "$run_dir/status"
    exit 1
fi
echo "PASS: the netlist equals the patched RTL, and the frozen RTL in functional mode"
