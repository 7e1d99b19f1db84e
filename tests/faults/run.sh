#!/bin/bash
# Planted faults, each caught by one bench run
# Usage: tests/faults/run.sh OUT_DIR [FAULT...]
set -uo pipefail
[ "$#" -ge 1 ] || { echo "FAIL: usage: $0 OUT_DIR [FAULT...]"; exit 1; }
out=$1
shift
here=tests/faults
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period=$(python3 -c "import json; print([c['period_ns'] for c in json.load(open('design.json'))['clocks'] if c['port'] == 'clk'][0])") \
    || { echo "FAIL: design.json gives no clk period"; exit 1; }
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

# Fault, RTL file, run and the error that must stop it
# Each fault is planted in a copy of rtl/, with the bench as design.json
# builds it.
faults=(
    "core_reset_falling_edge cda.sv core_reset chip 0 came from edge"
    "events_kept_in_ring_reset cda_ring_node.sv ring_reset in the first cycle after ring reset, expected 00"
    "held_word_cleared cda_config_sync.sv ring_reset record multi beat"
    "request_sync_resets_high cda_config_sync.sv core_reset after the transfer had ended left the engine armed"
    "status_hold_absent cda_config_sync.sv core_reset phase, offset .*, width .*: STATUS shows state"
    "boundary_kept_in_core_reset cda_sequencer.sv core_reset BOUNDARY reads .. after core reset"
    "count_kept_in_core_reset cda_decision.sv core_reset NACTIVE reads .. after core reset"
    "boundary_shown_with_stream cda_ring_node.sv tree BOUNDARY never gave the new"
    "count_shown_with_stream cda_ring_node.sv tree NACTIVE never gave the count"
    "request_one_edge_early cda_ring_node.sv ring_reset before the request rose, loaded the word"
    "request_one_edge_late cda_config_sync.sv ring_reset past the window"
    "frame_cut_taken_as_head cda_ring_node.sv ring_reset for the bytes dropped after the release"
    "flag_cleared_in_reset cda_ring_node.sv ring_reset first frame on edge 4, release edge 3"
    "child_sum_cleared_to_one cda_decision.sv tree record splitedge beat"
)
wanted=("$@")
command -v verilator > /dev/null || { echo "FAIL: verilator is not installed"; exit 1; }
mkdir -p "$out"

failed=0
count=0
for row in "${faults[@]}"; do
    read -r name file run message <<< "$row"
    if [ "${#wanted[@]}" -gt 0 ] && [[ ! " ${wanted[*]} " =~ " $name " ]]; then
        continue
    fi
    count=$((count + 1))
    dir=$out/$name

    # Copy the RTL
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    cp rtl/*.sv "$dir/rtl/"

    # Plant the fault
    cp "$dir/rtl/$file" "$dir/$file.clean"
    sed -f "$here/$name.sed" "$dir/$file.clean" > "$dir/rtl/$file"
    if cmp -s "$dir/$file.clean" "$dir/rtl/$file"; then
        echo "faults: $name changed nothing in $file"
        failed=$((failed + 1))
        continue
    fi
    echo "faults: $name planted in $file, building"

    # Build the bench as sign-off does
    if ! verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        -DFUNCTIONAL --top-module cda_tb -Mdir "$dir/obj" -o bench \
        "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$kit/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
        "$kit/RM_IHPSG13_2P_512x32_c2_bm_bist.v" tb/models/sg13g2_slgcp_1.v \
        ${rtl//rtl\//$dir/rtl/} $bench > "$dir/build.log" 2>&1; then
        echo "faults: $name did not build, see $dir/build.log"
        failed=$((failed + 1))
        continue
    fi

    # Run and look for the error of the check
    echo "faults: $name, run $run"
    "$dir/obj/bench" +test="$run" +period_ns="$period" > "$dir/$run.log" 2>&1
    if grep -q '^BENCH FAIL' "$dir/$run.log" && grep -q "^ERROR.*$message" "$dir/$run.log"; then
        echo "faults: $name caught: $(grep -m 1 "^ERROR.*$message" "$dir/$run.log")"
    else
        echo "faults: $name NOT caught by '$message', see $dir/$run.log"
        grep -m 3 '^ERROR' "$dir/$run.log"
        failed=$((failed + 1))
    fi
done

if [ "$count" -eq 0 ]; then
    echo "FAIL: no fault matches ${wanted[*]}"
    exit 1
fi
if [ "$failed" -ne 0 ]; then
    echo "FAIL: $failed of $count planted faults not caught"
    exit 1
fi
echo "PASS: $count planted faults caught"
