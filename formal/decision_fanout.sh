#!/bin/sh
# Fan-out of acc_y and the leaf slots
set -eu

out=$1
part=$2
decision=${3:-rtl/cda_decision.sv}
mkdir -p "$out"

# Select every kind of state element
state_types='t:$ff t:$dff t:$dffe t:$adff t:$adffe t:$aldff t:$aldffe t:$sdff t:$sdffe t:$sdffce t:$dffsr t:$dffsre t:$dlatch t:$adlatch t:$memrd t:$memrd_v2 t:$memwr t:$memwr_v2 t:$mem t:$mem_v2 %u %u %u %u %u %u %u %u %u %u %u %u %u %u %u %u %u %u %u'

# List the bits of a split wire: NAME LOW HIGH
bits() {
    for bit in $(seq "$2" "$3"); do
        printf ' w:%s[%s]' "$1" "$bit"
    done
}

# Run one query: NAME START_PATTERNS START_BITS REGISTERS
# The nets are split into bits first, so that a query can start from part of
# a register. The start set must hold exactly START_BITS bits, and its
# combinational fan-out must reach exactly the listed registers and no
# output port.
query() {
    name=$1
    start=$2
    start_bits=$3
    registers=$4
    log=$out/$name.log
    count=$(echo "$start" | wc -w)
    joined="$start$(printf ' %%u%.0s' $(seq 2 "$count"))"
    echo "decision_fanout: $name"
    yosys -q -p "read_verilog -formal formal/clock_gate_cell.v; \
read_slang --ignore-assertions --top cda_decision $decision rtl/cda_cordic.sv rtl/cda_divider.sv rtl/cda_clock_gate.sv; \
proc -norom; flatten; opt_clean; splitnets; \
select -set state $state_types; \
select -set start $joined; \
select -set cone @start %coe*; \
tee -q -o $out/$name.start select -list @start; \
tee -q -o $out/$name.reached select -list @cone %co1 @state %i; \
tee -q -o $out/$name.outputs select -list @cone o:* %i" > "$log" 2>&1 \
        || { echo "FAIL: yosys could not read $decision, see $log"; exit 1; }
    sed 's/^[^/]*\/\$driver\$//' "$out/$name.reached" | sort > "$out/$name.reached.names"
    echo "$registers" | tr ' ' '\n' | sed '/^$/d' | sort > "$out/$name.expected"
    found=$(wc -l < "$out/$name.start")
    if [ "$found" -ne "$start_bits" ] || [ -s "$out/$name.outputs" ] \
        || ! cmp -s "$out/$name.reached.names" "$out/$name.expected"; then
        echo "FAIL: $name reaches other logic than expected"
        echo "  start bits found: $found of $start_bits"
        echo "  registers reached: $(tr '\n' ' ' < "$out/$name.reached.names")"
        echo "  registers expected: $registers"
        echo "  output ports reached: $(tr '\n' ' ' < "$out/$name.outputs")"
        exit 1
    fi
    echo "decision_fanout: $name reaches the registers $registers only, and no output port"
}

case $part in
    acc_y)
        # Bits 51:32 reach the CORDIC only, and the whole register the multiplier too
        query acc_y_high "$(bits acc_y 32 51)" 20 "acc_y u_cordic.wide_y"
        query acc_y "$(bits acc_y 0 51)" 52 "acc_y mul_a u_cordic.wide_y"
        ;;
    leaf)
        # The slots reach the table's codes and enables only
        query leaf_slots "$(bits leaf_code 0 63) $(bits leaf_enable 0 15)" 80 \
            "$(for e in 0 1 2 3 4 5 6 7; do printf 'ent_code[%s] ent_enable[%s] ' $e $e; done)"
        ;;
    *)
        echo "FAIL: unknown part $part"
        exit 1
        ;;
esac
echo "PASS: the $part fan-out is as expected"
