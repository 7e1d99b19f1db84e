#!/bin/bash
# Hand-off views in fresh timing sessions
# Usage: scripts/views_session.sh VIEWS_DIR OUT_DIR [SDC_OVERRIDE]
# Each corner and mode is read twice, as the timing model in a shell and as
# the whole netlist, with that corner's hand-off SDC. SDC_OVERRIDE, when
# given, replaces every hand-off SDC.
set -o pipefail
views=$1
out=$2
override=${3:-}
mkdir -p "$out"
macros="RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist"
failed=0

fail() {
    echo "FAIL: views session: $1"
    failed=1
}

# Write the shell around the model
python3 scripts/views_shell.py "$views/cda.v" "$out/cda_shell.v" || fail "no shell from $views/cda.v"

for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
    memory_corner=${corner/fast_1p32V_m40C/fast_1p32V_m55C}
    for mode in func shift; do
        sdc=${override:-$views/cda_${mode}_$corner.sdc}
        lib=$views/cda_$corner.lib
        [ "$mode" = shift ] && lib=$views/cda_shift_$corner.lib

        # Refuse anything but ports and clocks in the SDC
        if [ ! -f "$sdc" ]; then
            fail "$sdc is missing"
            continue
        fi
        if grep -nE 'get_(pins|cells|nets|lib_pins)|all_registers|-reference_pin|current_instance' "$sdc"; then
            fail "$sdc names objects inside the block (lines above)"
        fi

        for stage in abstract netlist; do
            log=$out/${stage}_${mode}_$corner.log
            echo "views session: $stage, $corner, $mode"
            STAGE=$stage CORNER=$corner MEMORY_CORNER=$memory_corner MODE=$mode LEF="$views/cda.lef" LIB="$lib" \
                SHELL="$out/cda_shell.v" NETLIST="$views/cda.v" SDC="$sdc" TECH_DIR=${TECH_DIR:-build/tech} \
                MACROS="$macros" timeout 900 openroad -exit -no_init scripts/views_session.tcl > "$log" 2>&1
            status=$?
            if [ $status -ne 0 ] || ! grep -q "^CLEAN: views session" "$log"; then
                grep -E "FAIL|ERROR|Error|Warning: There" "$log" | head -5
                fail "$stage at $corner in $mode mode (exit $status, $log)"
            fi
            # Warnings of objects that match nothing
            if grep -E '\[WARNING STA-[0-9]+\].*(not found|matched nothing|no objects)|not found\.' "$log"; then
                fail "$sdc matches nothing in places ($stage, $corner, $mode)"
            fi
        done
    done
done

if [ $failed -ne 0 ]; then
    echo "FAIL: views session: the hand-off views do not load and constrain cleanly"
    exit 1
fi
echo "PASS: views session: LEF, Liberty, netlist and SDC of every corner and mode load, match and leave no endpoint unconstrained"
