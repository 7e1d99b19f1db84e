#!/bin/sh
# Pair the registers of the two sequencers
set -eu

out=$1
list=$out.list

echo "symbols_on_sequencer_state: listing the registers and latches of cda_sequencer"
yosys -q -p "read_verilog -formal formal/clock_gate_cell.v; \
read_slang --ignore-assertions --top cda_sequencer -G LANES=16 rtl/cda_sequencer.sv rtl/cda_clock_gate.sv; \
proc -norom; flatten; memory_collect; opt_clean; \
tee -q -o $list select -list t:\$dff t:\$dffe t:\$adff t:\$adffe t:\$aldff t:\$aldffe t:\$sdff t:\$sdffe t:\$sdffce %u %u %u %u %u %u %u %u %co:+[Q] w:* %i; \
tee -q -a $list select -list t:\$dlatch %co:+[Q] w:* %i; \
tee -q -a $list select -list t:\$mem_v2" > "$out.log" 2>&1 || { echo "FAIL: yosys could not list the registers, see $out.log"; exit 1; }

# Name each register by its variable, and each gate latch by the gated clock
sed -e 's/^cda_sequencer\///' -e 's/^\$driver\$//' -e 's/\(\[[0-9:]*\]\)*$//' \
    -e 's/\.u_cell\.enable_latched$/.gated_clk/' "$list" | sort -u > "$out.names"

# Refuse a state element without a name
if grep -q '^\$' "$out.names"; then
    echo "FAIL: unnamed state in cda_sequencer:"; grep '^\$' "$out.names"; exit 1
fi

# Leave out the answer flag that the mutant's sym_done moves
grep -vx -e seen_sym "$out.names" > "$out.kept"
count=$(wc -l < "$out.kept")
if [ "$count" -lt 50 ]; then
    echo "FAIL: only $count registers found in cda_sequencer"; exit 1
fi

{
    echo "assign sequencers_equal = 1'b1"
    sed 's/.*/    \&\& u_sequencer.& == u_mutant_sequencer.&/' "$out.kept"
    echo "    ;"
} > "$out"
echo "symbols_on_sequencer_state: $count state elements paired in $out"
