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

# Lint every unit, with the clock-gate cell as a plain AND
# The cell's latch model would make every gate enable look asynchronous.
cat > "$out/sg13g2_slgcp_1.v" <<'CELL'
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);
    assign GCLK = CLK & (GATE | SCE);
endmodule
CELL
status=0
for top in cda_cordic cda_divider cda_decision cda_reconstruct; do
    echo "decision units: lint $top"
    if ! verilator --lint-only -Wall --top-module "$top" "$out/sg13g2_slgcp_1.v" rtl/cda_clock_gate.sv \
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

units="rtl/cda_decision.sv rtl/cda_cordic.sv rtl/cda_divider.sv rtl/cda_clock_gate.sv"
run tb_cordic rtl/cda_cordic.sv rtl/cda_clock_gate.sv tests/unit/tb_cordic.sv
run tb_divider rtl/cda_divider.sv rtl/cda_clock_gate.sv tests/unit/tb_divider.sv
run tb_select $units tests/unit/tb_select.sv
run tb_steps $units tests/unit/tb_steps.sv
run tb_split $units tests/unit/tb_split.sv
run tb_reconstruct rtl/cda_reconstruct.sv rtl/cda_clock_gate.sv tests/unit/tb_reconstruct.sv

if [ "$status" -eq 0 ]; then
    echo "PASS decision units"
else
    echo "FAIL decision units"
fi
exit "$status"
