#!/bin/sh
# Pair the registers of the two decision units
set -eu

out=$1
list=$out.list

echo "symbols_on_state: listing the registers, latches and memories of cda_decision"
yosys -q -p "read_verilog -formal formal/clock_gate_cell.v; \
read_slang --ignore-assertions --top cda_decision rtl/cda_decision.sv rtl/cda_cordic.sv rtl/cda_divider.sv rtl/cda_clock_gate.sv; \
proc -norom; flatten; memory_collect; opt_clean; \
tee -q -o $list select -list t:\$dff t:\$dffe t:\$adff t:\$adffe t:\$aldff t:\$aldffe t:\$dffsr t:\$dffsre t:\$sdff t:\$sdffe t:\$sdffce %co:+[Q] w:* %i; \
tee -q -a $list select -list t:\$dlatch %co:+[Q] w:* %i; \
tee -q -a $list select -list t:\$mem_v2 r:WR_PORTS>0 %i" > "$out.log" 2>&1 || { echo "FAIL: yosys could not list the registers, see $out.log"; exit 1; }

# Name each register by its variable, and each gate latch by the gated clock
sed -e 's/^cda_decision\///' -e 's/^\$driver\$//' -e 's/\(\[[0-9:]*\]\)*$//' \
    -e 's/\.u_cell\.enable_latched$/.gated_clk/' "$list" | sort -u > "$out.names"

# Refuse a state element without a name
if grep -q '^\$' "$out.names"; then
    echo "FAIL: unnamed state in cda_decision:"; grep '^\$' "$out.names"; exit 1
fi

# Leave out the three registers that the mutant moves
grep -vx -e symbols_on -e sym_sent -e sym_done "$out.names" > "$out.kept"
count=$(wc -l < "$out.kept")
if [ "$count" -lt 100 ]; then
    echo "FAIL: only $count registers found in cda_decision"; exit 1
fi

{
    echo "assign registers_equal = 1'b1"
    sed 's/.*/    \&\& u_decision.& == u_mutant.&/' "$out.kept"
    echo "    ;"
} > "$out"
echo "symbols_on_state: $count state elements paired in $out"
