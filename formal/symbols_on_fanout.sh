#!/bin/sh
# Fan-out of the symbols_on registers
set -eu

out=$1
shift
decisions=${*:-rtl/cda_decision.sv}
mkdir -p "$out"

# Select every kind of state element, and the combinational cone from a start set
state_types='t:$ff t:$dff t:$dffe t:$adff t:$adffe t:$aldff t:$aldffe t:$sdff t:$sdffe t:$sdffce t:$dffsr t:$dffsre t:$dlatch t:$adlatch t:$memrd t:$memrd_v2 t:$memwr t:$memwr_v2 t:$mem t:$mem_v2 %u %u %u %u %u %u %u %u %u %u %u %u %u %u %u %u %u %u %u'

# Join a list of selections into one
# Each operator of a selection works on the top of its stack, so a list of
# several patterns must be joined before it is expanded.
union() {
    joined=$1
    remaining=$(($(echo "$1" | wc -w) - 1))
    while [ "$remaining" -gt 0 ]; do
        joined="$joined %u"
        remaining=$((remaining - 1))
    done
    echo "$joined"
}

# Run one query: NAME TOP FILES START ALLOWED OUTPUTS
# START is the set whose fan-out is followed, ALLOWED the registers that it
# may reach and OUTPUTS the output ports that it may reach. Every list is
# compared both ways, so a cone that reaches less than expected fails too.
query() {
    name=$1
    top=$2
    files=$3
    start=$4
    allowed=$5
    outputs=$6
    log=$out/$name.log
    echo "symbols_on_fanout: $name, fan-out of $(echo "$start" | sed 's/[wi]://g')"
    yosys -q -p "read_verilog -formal formal/clock_gate_cell.v; \
read_slang --ignore-assertions --top $top $files; \
proc -norom; flatten; opt_clean; \
select -set state $state_types; \
select -set cone $(union "$start") %coe*; \
select -set reached @cone %co1 @state %i; \
select -set allowed $(union "$allowed") %ci1 @state %i; \
tee -q -o $out/$name.extra select -list @reached @allowed %d; \
tee -q -o $out/$name.missing select -list @allowed @reached %d; \
tee -q -o $out/$name.other select -list @cone %co1 @cone %d @state %d w:* %d; \
tee -q -o $out/$name.outputs select -list @cone o:* %i" > "$log" 2>&1 \
        || { echo "FAIL: yosys could not read $top, see $log"; exit 1; }
    sed 's/^[^/]*\///' "$out/$name.outputs" | sort -u > "$out/$name.outputs.names"
    echo "$outputs" | tr ' ' '\n' | sed '/^$/d' | sort -u > "$out/$name.outputs.expected"
    if [ -s "$out/$name.extra" ] || [ -s "$out/$name.missing" ] || [ -s "$out/$name.other" ] \
        || ! cmp -s "$out/$name.outputs.names" "$out/$name.outputs.expected"; then
        echo "FAIL: $name reaches other logic than expected"
        sed 's/^/  reached, not expected: /' "$out/$name.extra"
        sed 's/^/  expected, not reached: /' "$out/$name.missing"
        sed 's/^/  other cell reached: /' "$out/$name.other"
        echo "  output ports reached: $(tr '\n' ' ' < "$out/$name.outputs.names")"
        exit 1
    fi
    echo "symbols_on_fanout: $name reaches the registers $(echo "$allowed" | sed 's/w://g')${outputs:+ and the output $outputs} only"
}

# Decision unit: the three registers reach the tap registers and sym_done only
for decision in $decisions; do
    query "decision_$(basename "$(dirname "$decision")")" cda_decision \
        "$decision rtl/cda_cordic.sv rtl/cda_divider.sv rtl/cda_clock_gate.sv" \
        "w:symbols_on w:sym_sent w:sym_done" \
        "w:symbols_on w:sym_sent w:sym_done w:tap_valid w:tap_seen" \
        "sym_done"
done

# Sequencer: sym_done reaches the answer flag only
query sequencer cda_sequencer "rtl/cda_sequencer.sv rtl/cda_clock_gate.sv" \
    "i:sym_done" \
    "w:seen_sym" \
    ""

# Top: the decision unit drives sym_done and only the sequencer reads it
echo "symbols_on_fanout: top, the sym_done net"
blackboxes=""
sources=""
for file in rtl/cda_*.sv; do
    unit=$(basename "$file" .sv)
    blackboxes="$blackboxes --blackboxed-module $unit"
    case $unit in
        cda_sram_*) ;;
        *) sources="$sources $file" ;;
    esac
done
yosys -q -p "read_verilog -formal formal/clock_gate_cell.v formal/sram_256x48_free.v formal/sram_512x32_free.v \
formal/sram_512x64_free.v; \
read_slang --ignore-assertions $blackboxes --top cda $sources rtl/cda.sv; \
tee -q -o $out/top.drivers select -list cda/w:sym_done %ci1 cda/w:sym_done %d; \
tee -q -o $out/top.readers select -list cda/w:sym_done %co1 cda/w:sym_done %d" > "$out/top.log" 2>&1 \
    || { echo "FAIL: yosys could not read cda, see $out/top.log"; exit 1; }
drivers=$(tr '\n' ' ' < "$out/top.drivers")
readers=$(tr '\n' ' ' < "$out/top.readers")
if [ "$drivers" != "cda/u_decision " ] || [ "$readers" != "cda/u_sequencer " ]; then
    echo "FAIL: sym_done in cda is driven by '$drivers' and read by '$readers'"
    exit 1
fi
echo "symbols_on_fanout: top, sym_done runs from u_decision to u_sequencer only"
echo "PASS: no other logic reads symbols_on, sym_sent or sym_done"
