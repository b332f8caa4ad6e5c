#!/usr/bin/env bash
# Testbench runs in the simulator
set -euo pipefail

# bench: every run of the design description; xcheck: one four-state run from unknown registers
mode=${1:?give bench or xcheck}
out_dir=${SIM_DIR:-build/$mode}
seed=${SEED:-1}
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Read the design description
design() {
    python3 -c 'import json, sys; d = json.load(open(sys.argv[2])); exec(sys.argv[1])' "$1" "${DESIGN:-design.json}"
}
bench_top=$(design 'print(d["bench"]["top"])')
period_ns=$(design 'print(d["clocks"][0]["period_ns"])')
mkdir -p "$out_dir"
{
    design 'print("\n".join(d["files"] + d["bench"]["files"]))'
    design 'print("\n".join("+incdir+" + i for i in d["inc"] + d["bench"]["inc"]))'
    for define in $(design 'print(" ".join(d.get("defines", []) + d["bench"].get("defines", [])))'); do
        echo "+define+$define"
    done
    echo "-y models"
    echo "+libext+.sv"
    echo "-v $cell_models"
} > "$out_dir/files.f"

case $mode in
    bench)
        top=$bench_top
        mapfile -t runs < <(design 'print("\n".join(d["bench"]["plusargs"]) if d["bench"]["plusargs"] else "")')
        ;;
    xcheck)
        top=${XCHECK_TOP:-$bench_top}
        if [ -n "${XCHECK_FILES:-}" ]; then
            printf '%s\n' $XCHECK_FILES >> "$out_dir/files.f"
        fi
        runs=("${XCHECK_PLUSARGS:-+test=xcheck}")
        ;;
    *)
        echo "sim: unknown mode $mode" >&2
        exit 2
        ;;
esac
if [ "${#runs[@]}" -eq 0 ] || [ -z "${runs[0]}" ]; then
    echo "sim: the design description lists no bench runs" >&2
    exit 1
fi

# Run each, four-state, and judge it by its last line
passed=0
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed -E 's/^\+//; s/ +\+/,/g; s/[^A-Za-z0-9=,_.-]/_/g')
    log=$out_dir/$name.log
    echo "sim: $mode run $run"
    status=0
    # shellcheck disable=SC2086
    poppy sim -f "$out_dir/files.f" --top "$top" --seed "$seed" $run "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
    last=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1 || true)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        echo "sim: $name passed"
        passed=$((passed + 1))
    else
        echo "sim: $name FAILED (exit $status, last line: $last; log $log)"
        failed=$((failed + 1))
    fi
done
echo "sim: $mode $passed passed, $failed failed"
[ "$failed" -eq 0 ]
