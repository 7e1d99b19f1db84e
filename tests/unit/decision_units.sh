#!/bin/sh
# Decision unit tests
# Usage: tests/unit/decision_units.sh [--break cordic|divider|select|steps|split|reconstruct]
set -u
cd "$(dirname "$0")/../.."
out=build/decision
mkdir -p "$out"

# Build the vectors
echo "decision units: writing vectors to $out"
if ! python3 tests/unit/decision_vectors.py --out "$out" "$@"; then
    echo "FAIL decision units: vector generation"
    exit 1
fi

# Lint every unit
status=0
for top in cda_cordic cda_divider cda_decision cda_reconstruct; do
    echo "decision units: lint $top"
    if ! verilator --lint-only -Wall --top-module "$top" \
        rtl/cda_decision.sv rtl/cda_cordic.sv rtl/cda_divider.sv rtl/cda_reconstruct.sv \
        > "$out/lint_$top.log" 2>&1; then
        cat "$out/lint_$top.log"
        echo "decision units: lint $top failed"
        status=1
    fi
done

# Run each testbench
run() {
    top=$1
    shift
    echo "decision units: simulate $top"
    if tools/sim "$top" "$@" "+vectors=$out" > "$out/$top.log" 2>&1 &&
        grep -q "^PASS" "$out/$top.log"; then
        grep -E "^(PASS|[a-z]+: .*(cycles|codes|checked|EVM|overflow))" "$out/$top.log"
    else
        grep -E "ERROR|FAIL|error" "$out/$top.log" | head -20
        echo "decision units: $top failed"
        status=1
    fi
}

run tb_cordic rtl/cda_cordic.sv tests/unit/tb_cordic.sv
run tb_divider rtl/cda_divider.sv tests/unit/tb_divider.sv
run tb_select rtl/cda_decision.sv rtl/cda_cordic.sv rtl/cda_divider.sv tests/unit/tb_select.sv
run tb_steps rtl/cda_decision.sv rtl/cda_cordic.sv rtl/cda_divider.sv tests/unit/tb_steps.sv
run tb_split rtl/cda_decision.sv rtl/cda_cordic.sv rtl/cda_divider.sv tests/unit/tb_split.sv
run tb_reconstruct rtl/cda_reconstruct.sv tests/unit/tb_reconstruct.sv

if [ "$status" -eq 0 ]; then
    echo "PASS decision units"
else
    echo "FAIL decision units"
fi
exit "$status"
