#!/usr/bin/env bash
# Equivalence of a netlist against the RTL
set -euo pipefail

top=${TOP:-corwen_sch}
leaves=${LEAVES:-2048}
netlist=${NETLIST:?NETLIST names the netlist to prove}
stages=${STAGES:-build/synth/stages}
eq_dir=${EQ_DIR:-build/eq}
threads=${THREADS:-4}
wall=${EQ_WALL_S:-3000}
read -r -a rtl_files <<< "${RTL_FILES:?RTL_FILES lists the RTL}"
define_args=()
for define in ${RTL_DEFINES:-}; do
    define_args+=(-D "$define")
done
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# Gather the slow-corner cells and the macros, in the order synthesis reads them
libs=()
for vt in LVT RVT SLVT; do
    for group in SEQ INVBUF SIMPLE AO OA; do
        libs+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | sort | head -n 1)")
    done
done
libs+=("$lib_dir/fakeregfile_128x64.lib" "$lib_dir/fakeram_256x64.lib")

# Lay out the run folder: the checker refuses links and inputs beside its job
mkdir -p "$eq_dir"
run_dir=$(realpath "$eq_dir")
rm -rf "$run_dir/in"
mkdir -p "$run_dir/in"
echo "equiv: proving $netlist against the RTL in $run_dir"

# Write the reference without the scan outputs, which scan stitching rewires
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done
gatesyn ref --top "$top" -G "LEAVES=$leaves" "${define_args[@]}" "${lib_args[@]}" --remove-port scan_out \
    --findings "$run_dir/in/ref.findings" --threads "$threads" -o "$run_dir/in/ref.v" "${rtl_files[@]}"

# Copy the netlist with scan_out turned into an inner wire
python3 - "$netlist" "$run_dir/in/net.v" <<'EDIT'
import re, sys
text = open(sys.argv[1]).read()
header_end = text.index(");", text.index("module ")) + 2
header = re.sub(r",\s*scan_out\b", "", text[:header_end])
body = re.sub(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text[header_end:],
              count=1, flags=re.M)
open(sys.argv[2], "w").write(header + body)
EDIT
if grep -Eq '^[[:space:]]*output[^;]*scan_out' "$run_dir/in/net.v" || ! grep -Eq '^[[:space:]]*wire[^;]*scan_out;' "$run_dir/in/net.v"; then
    echo "equiv: scan_out could not be turned into a wire in the netlist copy" >&2
    exit 1
fi

# Copy the synthesis stages as hints
if [ -d "$stages" ]; then
    cp -r "$stages" "$run_dir/in/stages"
    hints="hints: ['in/stages']"
else
    echo "equiv: no stages in $stages, so the search runs without hints"
    hints=""
fi

# Let an x of the RTL take any value where the findings name one
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$run_dir/in/ref.findings"; then
    golden_x=dont_care
    echo "equiv: the reference holds x, undriven or case findings, so golden_x is dont_care"
fi

# Write the job
# Both clocks are listed. With two clocks the pulse rule has to be off, so glitches and crossings go unchecked.
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$run_dir/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'hclk']
constants: {scan_en: 0}
control_rule: off
$hints
threads: $threads
budget_wall_s: $wall
report_json: 'report.json'
log_file: 'equiv.log'
JOB

# Prove
cd "$run_dir"
status=0
eqcheck --config job.yaml || status=$?
case $status in
    0) echo "equiv: PASS, the netlist is equivalent to the RTL" ;;
    1) echo "equiv: FAIL, the netlist differs from the RTL (see $run_dir/equiv.log)" ;;
    2) echo "equiv: FAIL, no answer within the budget" ;;
    *) echo "equiv: FAIL, the check could not run (exit $status)" ;;
esac
exit $status
