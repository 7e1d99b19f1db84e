#!/bin/sh
# Transform and accumulator unit tests
# Usage: tests/unit/transform.sh [--self-check]
set -u
cd "$(dirname "$0")/../.."

out=build/transform
rtl="rtl/cda_fwht.sv rtl/cda_corner_turn.sv rtl/cda_accumulator.sv rtl/cda_sram_256x48.sv rtl/cda_sram_512x32.sv
    rtl/cda_clock_gate.sv"
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
failures=0
mkdir -p "$out"

fail() {
    echo "transform: $1 FAILED"
    failures=$((failures + 1))
}

# Waive the kit's own models
printf '`verilator_config\nlint_off -file "%s/*"\n' "$kit" > "$out/kit.vlt"

# Lint the clock gates against a latch written as always_latch, because the
# simulation model's event-list latch makes every enable look asynchronous
cat > "$out/sg13g2_slgcp_1.sv" <<'EOF'
module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic GATE,
    input  logic CLK,
    input  logic SCE
);
    logic enable_latched;
    always_latch begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end
    assign GCLK = CLK & enable_latched;
endmodule
EOF

# Lint each unit
for top in cda_fwht cda_corner_turn cda_accumulator; do
    echo "transform: lint $top"
    verilator --lint-only -Wall -DFUNCTIONAL --top-module "$top" "$out/kit.vlt" $rtl \
        "$kit/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$kit/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        "$out/sg13g2_slgcp_1.sv" > "$out/lint_$top.log" 2>&1 || { cat "$out/lint_$top.log"; fail "lint $top"; }
done
echo "transform: lint stage B width"
verilator --lint-only -Wall -GWIDTH=22 --top-module cda_fwht rtl/cda_fwht.sv rtl/cda_clock_gate.sv \
    "$out/sg13g2_slgcp_1.sv" > "$out/lint_stage_b.log" 2>&1 \
    || { cat "$out/lint_stage_b.log"; fail "lint stage B width"; }

# Run one simulation and keep its log
simulate() {
    name=$1
    shift
    tools/sim tb_transform --seed 11 $rtl tests/unit/tb_transform.sv "$@" > "$out/$name.log" 2>&1
}

if [ "${1:-}" != "--self-check" ]; then
    echo "transform: vectors and reference model comparison"
    python3 tests/unit/transform_vectors.py --out "$out/vec" --model || fail "vectors"

    for run in "steady:" "gaps:+gap=40" "pauses:+gap=30 +long_gaps"; do
        name=${run%%:*}
        args=${run#*:}
        echo "transform: simulate $name $args"
        if simulate "$name" +vectors="$out/vec" $args && grep -q "^PASS tb_transform" "$out/$name.log"; then
            grep "^FIGURE" "$out/$name.log" | sort -u
        else
            grep -m 5 "ERROR\|FAIL" "$out/$name.log"
            fail "simulation $name"
        fi
    done
else
    # Every check must fail on a wrong expectation
    for check in a1 a2 a3 a4 ct b1 b2 b3 b4 power error psum esum; do
        echo "transform: self-check, wrong $check expectation"
        python3 tests/unit/transform_vectors.py --out "$out/bad_$check" --corrupt "$check" > /dev/null \
            || fail "vectors for $check"
        if simulate "bad_$check" +vectors="$out/bad_$check" || grep -q "^PASS" "$out/bad_$check.log"; then
            fail "self-check $check (the wrong expectation passed)"
        else
            grep -m 1 "ERROR" "$out/bad_$check.log" | sed 's/^/    /'
        fi
    done

    echo "transform: self-check, wrong reference words against the model"
    if python3 tests/unit/transform_vectors.py --out "$out/bad_model" --corrupt power --model > "$out/bad_model.log"; then
        fail "self-check model comparison"
    else
        tail -n 1 "$out/bad_model.log" | sed 's/^/    /'
    fi

    python3 tests/unit/transform_vectors.py --out "$out/vec" > /dev/null || fail "vectors"
    echo "transform: self-check, wrong latency expectation"
    if simulate "bad_latency" +vectors="$out/vec" +latency_skew=1; then
        fail "self-check latency"
    else
        grep -m 1 "ERROR" "$out/bad_latency.log" | sed 's/^/    /'
    fi

    for fault in read bank turn conflict order done drop; do
        echo "transform: self-check, fault $fault"
        if simulate "fault_$fault" +vectors="$out/vec" +fault="$fault"; then
            fail "self-check fault $fault (no check fired)"
        else
            grep "Scope:" "$out/fault_$fault.log" | awk '{print "    fired: " $4}' | sort -u | grep -v "fired: tb_transform$"
            grep -m 1 "ERROR: tests" "$out/fault_$fault.log" | sed 's/^/    first: /'
        fi
    done
fi

if [ "$failures" -eq 0 ]; then
    echo "PASS transform unit tests"
    exit 0
fi
echo "FAIL transform unit tests: $failures failed"
exit 1
