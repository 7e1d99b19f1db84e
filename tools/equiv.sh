#!/bin/sh
# Equivalence of a placed netlist with the RTL
# Usage: tools/equiv.sh RUN_DIR FILELIST NETLIST STAGES LANES TECH
set -e
run_dir=$1
filelist=$2
netlist=$3
stages=$4
lanes=$5
tech=$6
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
slow_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Work in the real folder, with the inputs one folder below
mkdir -p "$run_dir"
run_dir=$(realpath "$run_dir")
rm -rf "$run_dir/in"
mkdir -p "$run_dir/in"
memory_libs=$(sed 's/^/--lib /' "$tech/memories.slow_1p08V_125C.list" | tr '\n' ' ')
liberty_files=$( (echo "$slow_lib"; cat "$tech/memories.slow_1p08V_125C.list") | sed "s/.*/'&'/" | paste -sd, -)

# Write the reference without the scan outputs
echo "equiv: writing the reference"
gatesyn ref --top cda --lib "$slow_lib" $memory_libs -G LANES="$lanes" \
    --remove-port scan_out -o "$run_dir/in/ref.v" $(cat "$filelist")

# Copy the netlist and its stages, and take scan_out off the copy
echo "equiv: copying $netlist"
python3 - "$netlist" "$run_dir/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,", "", head)
body = re.sub(r"\boutput\s+(\[7:0\]\s+)scan_out\s*;", r"wire \1scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ";" + body)
PY
cp -r "$stages" "$run_dir/in/stages"

# Write the job
# The reference leaves x where the RTL reads past an array end or leaves a
# start value open, so an x of the RTL may take any value. Without a named
# reset no relation between the registers is found.
cat > "$run_dir/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'cda'
verilog_design2_top: 'cda'
liberty_files: [$liberty_files]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, ring_rst_n: 0}
reset_cycles: 3
hints: ['in/stages']
budget_wall_s: 300
threads: 4
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Prove
echo "equiv: proving in $run_dir"
cd "$run_dir"
set +e
eqcheck --config job.yaml
status=$?
set -e
if [ "$status" -ne 0 ]; then
    echo "FAIL: equivalence check ended with status $status"
    exit 1
fi
echo "PASS: placed netlist equals the RTL"
