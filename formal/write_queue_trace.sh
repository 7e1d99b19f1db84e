#!/bin/bash
# Write-queue traces of the bench's symbol sweeps
# Usage: formal/write_queue_trace.sh OUT_DIR
set -uo pipefail
[ "$#" -eq 1 ] || { echo "FAIL: usage: $0 OUT_DIR"; exit 1; }
out=$1
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period=$(python3 -c "import json; print([c['period_ns'] for c in json.load(open('design.json'))['clocks'] if c['port'] == 'clk'][0])") \
    || { echo "FAIL: design.json gives no clk period"; exit 1; }
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
command -v verilator > /dev/null || { echo "FAIL: verilator is not installed"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

# Build the bench as sign-off does, with the probe bound into cda
echo "write_queue: building the bench with the probe"
if ! verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -DFUNCTIONAL --top-module cda_tb -Mdir "$out/obj" -o bench \
    "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$kit/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$kit/RM_IHPSG13_2P_512x32_c2_bm_bist.v" tb/models/sg13g2_slgcp_1.v \
    $rtl $bench formal/write_queue_probe.sv > "$out/build.log" 2>&1; then
    echo "FAIL: the bench did not build, see $out/build.log"
    exit 1
fi

# Run every run whose slots analyse without a core reset
failed=0
for run in workload codes edges corners tree; do
    "$out/obj/bench" +test="$run" +period_ns="$period" > "$out/$run.log" 2>&1
    sweeps=$(grep -c '^QUEUE_SWEEP' "$out/$run.log")
    if grep -q '^BENCH PASS' "$out/$run.log"; then
        echo "write_queue: run $run passed, $sweeps symbol sweeps traced"
    else
        echo "write_queue: run $run did not pass, see $out/$run.log"
        failed=1
    fi
done
exit $failed
