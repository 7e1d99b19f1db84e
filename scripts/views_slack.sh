#!/bin/bash
# Port slack of the timing models against the sign-off run
# Usage: scripts/views_slack.sh VIEWS_DIR SIGNOFF_DIR OUT_DIR [LIB_OVERRIDE]
# LIB_OVERRIDE, when given, replaces the slow corner's model.
set -o pipefail
views=$1
signoff=$2
out=$3
override=${4:-}
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
mkdir -p "$out"
rm -f "$out"/model_*.tsv

python3 scripts/views_shell.py "$views/cda.v" "$out/cda_shell.v" || { echo "FAIL: views slack: no shell"; exit 1; }
for corner in $corners; do
    lib=$views/cda_$corner.lib
    [ -n "$override" ] && [ "$corner" = slow_1p08V_125C ] && lib=$override
    echo "views slack: $(basename "$lib") in its shell with cda_func_$corner.sdc"
    STAGE=model CORNER=$corner LEF="$views/cda.lef" LIB="$lib" SHELL="$out/cda_shell.v" SDC="$views/cda_func_$corner.sdc" \
        OUT="$out/model_$corner.tsv" timeout 600 openroad -exit -no_init scripts/views_slack.tcl > "$out/model_$corner.log" 2>&1 \
        || echo "views slack: the session at $corner failed ($out/model_$corner.log)"
done
python3 scripts/views_slack.py "$signoff" "$out" "$views/work" 0.03 $corners
