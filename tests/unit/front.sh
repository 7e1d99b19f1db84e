#!/bin/sh
# Front-end unit tests
# Usage: tests/unit/front.sh [--self-check]
set -u
cd "$(dirname "$0")/../.."

out=build/front
chain="rtl/cda_scrambler.sv rtl/cda_descrambler.sv"
failures=0
passes=0
mkdir -p "$out"

fail() {
    echo "front: $1 FAILED"
    failures=$((failures + 1))
}

# Run one testbench and keep its log
# Usage: simulate LOG VECTORS TOP ARGS...
simulate() {
    log=$1
    vectors=$2
    top=$3
    shift 3
    case $top in
        tb_cda_scrambler) files="rtl/cda_scrambler.sv" ;;
        tb_cda_front) files="$chain" ;;
        tb_cda_rotator) files="rtl/cda_rotator.sv" ;;
        tb_cda_search) files="$chain rtl/cda_search.sv rtl/cda_clock_gate.sv" ;;
    esac
    # shellcheck disable=SC2086
    tools/sim "$top" --seed 11 --timescale 1ns/1ps $files "tests/unit/$top.sv" +vectors="$vectors" "$@" \
        > "$out/$log.log" 2>&1 && grep -q "^PASS $top" "$out/$log.log"
}

if [ "${1:-}" != "--self-check" ]; then
    # Lint each unit, with the lane count at both ends of its range
    for top in cda_scrambler cda_descrambler cda_rotator cda_search; do
        for lanes in 16 17 32 40; do
            case $top in
                cda_scrambler) param="-GLANES=$lanes"; cells="" ;;
                cda_search) param="-GLANES=$lanes"; cells="rtl/cda_clock_gate.sv tb/models/sg13g2_slgcp_1.v" ;;
                *) [ "$lanes" = 32 ] || continue; param=""; cells="" ;;
            esac
            echo "front: lint $top $param"
            # shellcheck disable=SC2086
            verilator --lint-only -Wall --top-module "$top" $param "rtl/$top.sv" $cells > "$out/lint_$top$lanes.log" 2>&1 \
                || { cat "$out/lint_$top$lanes.log"; fail "lint $top $param"; }
        done
    done

    echo "front: vectors and reference model comparison"
    python3 tests/unit/front_vectors.py --out "$out/vec" --model || fail "vectors"

    set -- "scrambler tb_cda_scrambler" "front tb_cda_front" "rotator tb_cda_rotator"
    for lanes in 16 17 32 40; do
        set -- "$@" "search_peak_$lanes tb_cda_search -GLANES=$lanes +case=peak +pauses" \
            "search_tie_$lanes tb_cda_search -GLANES=$lanes +case=tie"
    done
    for run in "$@"; do
        # shellcheck disable=SC2086
        set -- $run
        name=$1
        shift
        echo "front: simulate $name"
        if simulate "$name" "$out/vec" "$@"; then
            grep "checked\|^round" "$out/$name.log" | tail -n 1 | sed 's/^/    /'
            passes=$((passes + 1))
        else
            grep -m 5 "ERROR\|FAIL\|error" "$out/$name.log" | sed 's/^/    /'
            fail "simulation $name"
        fi
    done
else
    # Every check must fail on a wrong expectation
    for run in "scrambler tb_cda_scrambler" "raw tb_cda_front" "dsc tb_cda_front" \
        "rotator tb_cda_rotator" "peak tb_cda_search +case=peak" "tie tb_cda_search +case=tie"; do
        # shellcheck disable=SC2086
        set -- $run
        check=$1
        shift
        echo "front: self-check, wrong $check expectation"
        python3 tests/unit/front_vectors.py --out "$out/bad_$check" --corrupt "$check" > /dev/null \
            || fail "vectors for $check"
        if simulate "bad_$check" "$out/bad_$check" "$@"; then
            fail "self-check $check (the wrong expectation passed)"
        else
            grep -m 1 "ERROR" "$out/bad_$check.log" | sed 's/^/    /'
            passes=$((passes + 1))
        fi
    done

    echo "front: self-check, lower chip right behind an upper chip"
    python3 tests/unit/front_vectors.py --out "$out/crowd" > /dev/null || fail "vectors for crowd"
    simulate crowd "$out/crowd" tb_cda_front +crowd
    if grep -q "ERROR.*cda_descrambler" "$out/crowd.log"; then
        grep -m 1 "ERROR.*cda_descrambler" "$out/crowd.log" | sed 's/^/    /'
        passes=$((passes + 1))
    else
        fail "self-check crowd (the descrambler's spacing check stayed quiet)"
    fi

    echo "front: self-check, wrong search expectation against the model"
    if python3 tests/unit/front_vectors.py --out "$out/bad_model" --corrupt tie --model > "$out/bad_model.log"; then
        fail "self-check model comparison"
    else
        grep "DIFFERS" "$out/bad_model.log" | sed 's/^/    /'
        passes=$((passes + 1))
    fi
fi

echo "$passes passed, $failures failed"
[ "$failures" -eq 0 ]
