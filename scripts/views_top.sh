#!/bin/bash
# Two instances of cda in a test top
# Usage: scripts/views_top.sh VIEWS_DIR TOP OUT_DIR
set -o pipefail
views=$1
top=$2
out=$3
mkdir -p "$out"
failed=0

for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
    for lib in "$views/cda_$corner.lib" "$views/cda_shift_$corner.lib"; do
        log=$out/$(basename "$lib" .lib).log
        echo "views top: linking $top against $(basename "$lib") and cda.lef"
        LEF="$views/cda.lef" LIBS="$lib" TOP="$top" timeout 600 openroad -exit -no_init scripts/views_top.tcl > "$log" 2>&1
        status=$?
        grep -E "^views top|FAIL" "$log"
        if [ $status -ne 0 ] || ! grep -q "^CLEAN: views top" "$log"; then
            grep -E "ERROR|Error" "$log" | head -3
            echo "FAIL: views top: $(basename "$lib") (exit $status, $log)"
            failed=1
        elif grep -E '\[WARNING (STA|ORD|ODB)-[0-9]+\]|not found' "$log"; then
            echo "FAIL: views top: linking warned (lines above)"
            failed=1
        fi
    done
done

if [ $failed -ne 0 ]; then
    echo "FAIL: views top: two instances of cda do not link cleanly"
    exit 1
fi
echo "PASS: views top: two instances of cda link in $top against every Liberty model and the LEF"
