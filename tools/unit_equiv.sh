#!/bin/sh
# Equivalence of one unit of the checked-out RTL with the same unit at an
# earlier commit
# Usage: tools/unit_equiv.sh RUN_DIR UNIT REF_COMMIT TECH FILE...
# FILE... are the unit's RTL files; the reference takes the files of the
# same names under rtl/ from REF_COMMIT. The new unit is synthesized with tools/synth.tcl
# and proved against the reference RTL with registers free, scan_en held
# at 0 and the core reset held for three clocks. Both sides take the unit's
# own parameter defaults. Only exit 0 with an equivalent verdict passes.
set -eu
run_dir=$1
unit=$2
ref_commit=$3
tech=$4
shift 4
# UNIT_CLOCKS lists the unit's clock inputs, quoted and comma-separated
clocks=${UNIT_CLOCKS:-"'clk'"}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
slow_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

mkdir -p "$run_dir"
run_dir=$(realpath "$run_dir")
rm -rf "$run_dir/in" "$run_dir/ref_rtl" "$run_dir/synth"
mkdir -p "$run_dir/in" "$run_dir/ref_rtl"
rm -f "$run_dir/status"

# The reference RTL from the earlier commit
for file in "$@"; do
    ref_path=rtl/$(basename "$file")
    if git cat-file -e "$ref_commit:$ref_path" 2> /dev/null; then
        git show "$ref_commit:$ref_path" > "$run_dir/ref_rtl/$(basename "$file")"
    else
        echo "unit_equiv: $ref_path is not in $ref_commit, so the reference goes without it"
    fi
done
ls "$run_dir"/ref_rtl/*.sv > /dev/null

# A reference from before the clock gates has no scan_en port: it gets an
# input of that name that nothing reads, beside the first clock, so that the
# ports pair up. The proof holds scan_en at 0 on both sides.
unit_file=$(grep -l "^module $unit\b" "$@" | head -1)
ref_file="$run_dir/ref_rtl/$(basename "$unit_file")"
if grep -q "input .*\bscan_en\b" "$unit_file" && ! grep -q "\bscan_en\b" "$ref_file"; then
    sed -i '0,/^\( *\)input \+logic \+clk,/s//&\n\1input  logic scan_en,  \/\/ added for the proof, unread/' "$ref_file"
    grep -q "scan_en" "$ref_file" || { echo "FAIL: no clock port to add scan_en beside in $ref_file"; exit 1; }
    echo "unit_equiv: the reference of $unit gets an unread scan_en input"
fi

# The unit's clock only, so that synthesis reads no port of the top
period=$(python3 -c "import json; print([c['period_ns'] for c in json.load(open('design.json'))['clocks'] if c['port'] == 'clk'][0])") \
    || { echo "FAIL: design.json gives no clk period"; exit 1; }
echo "create_clock -name clk -period $period [get_ports clk]" > "$run_dir/unit.sdc"
for file in "$@"; do realpath "$file"; done > "$run_dir/rtl.list"

echo "unit_equiv: synthesis of $unit"
gatesyn tools/synth.tcl "$run_dir/synth" 32 "$tech" "$run_dir/rtl.list" "$run_dir/unit.sdc" "$unit" \
    > "$run_dir/synth.log" 2>&1 || { tail -20 "$run_dir/synth.log"; echo "FAIL: synthesis of $unit"; exit 1; }

echo "unit_equiv: reference of $unit at $ref_commit"
memory_libs=$(sed 's/^/--lib /' "$tech/memories.slow_1p08V_125C.list" | tr '\n' ' ')
gatesyn ref --top "$unit" --lib "$slow_lib" $memory_libs --findings "$run_dir/findings.txt" \
    -o "$run_dir/in/ref.v" "$run_dir"/ref_rtl/*.sv > "$run_dir/ref.log" 2>&1 \
    || { tail -20 "$run_dir/ref.log"; echo "FAIL: reference of $unit"; exit 1; }
cp "$run_dir/synth/cda.v" "$run_dir/in/net.v"
cp -r "$run_dir/synth/stages" "$run_dir/in/stages"

liberty_files=$( (echo "$slow_lib"; cat "$tech/memories.slow_1p08V_125C.list") | sed "s/.*/'&'/" | paste -sd, -)
cat > "$run_dir/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: [$liberty_files]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0}
reset_cycles: 3
hints: ['in/stages']
budget_wall_s: 1500
threads: 4
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

echo "unit_equiv: proving $unit against $ref_commit"
cd "$run_dir"
set +e
timeout 1800 eqcheck --config job.yaml > eqcheck.out 2>&1
code=$?
set -e
verdict=$(grep -o 'Verdict: [A-Z-]*' eqcheck.out | tail -1 | cut -d' ' -f2)
echo "$unit $ref_commit ${verdict:-none} exit $code" > status
grep 'Verdict:' eqcheck.out | tail -1 | sed 's/^.*Verdict:/Verdict:/' | cut -c1-400
if [ "$code" -eq 0 ] && [ "$verdict" = "EQUIVALENT" ]; then
    echo "PASS: $unit equals $ref_commit"
else
    echo "FAIL: $unit against $ref_commit: ${verdict:-no verdict}, exit $code (see $run_dir/eqcheck.out)"
    exit 1
fi
