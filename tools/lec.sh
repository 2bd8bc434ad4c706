#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# lec.sh : eqcheck of the layout netlist against the RTL
# ------------------------------------------------------------------------------
set -euo pipefail

synth_netlist=$1
layout_netlist=$2
file_list=$3
work=$4
threads=${5:-4}
hints=${HINTS:-}
budget=${LEC_BUDGET_S:-1800}

top=gorzow_pcc
platform=$FLOW_HOME/platforms/ihp-sg13g2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macro_libs=()
liberty="'$cell_lib'"
for master in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
    macro_libs+=(--lib "$kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib")
    liberty+=", '$kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib'"
done

# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so each job runs in a resolved folder with its inputs in in/.
rm -rf "$work"
mkdir -p "$work/rtl/in" "$work/layout/in"
work=$(realpath "$work")
list_dir=$(dirname "$(realpath "$file_list")")
sources=()
while read -r line; do
    line=${line%%#*}
    line=${line%%//*}
    line=$(echo "$line" | xargs)
    [ -z "$line" ] && continue
    if [ -f "$line" ]; then sources+=("$(realpath "$line")"); else sources+=("$list_dir/$line"); fi
done < "$file_list"

# Scan outputs are not part of the RTL's function: they leave the reference
# and copies of the netlists, and scan_en is held low.
without_scan_out() {
    python3 - "$1" "$2" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("module ")
head, body = text[start:].split(");", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1)
body = re.sub(r"\boutput\s+(\[[0-9]+:[0-9]+\]\s*)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
open(sys.argv[2], "w").write(text[:start] + head + ");" + body)
PY
}

run_job() {
    local folder=$1
    local status=0
    (cd "$folder" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
    grep "Verdict" "$folder/run.log" | tail -1 | cut -c1-400 || true
    return $status
}

# Step 1: the synthesis netlist against the RTL, guided by synthesis's hints
gatesyn ref --top $top --names slang --lib "$cell_lib" "${macro_libs[@]}" --remove-port scan_out \
    --findings "$work/rtl/in/findings.txt" -o "$work/rtl/in/ref.v" "${sources[@]}" > "$work/rtl/ref.log" 2>&1
without_scan_out "$synth_netlist" "$work/rtl/in/net.v"
if [ -n "$hints" ]; then cp -r "$hints" "$work/rtl/in/hints"; fi
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/rtl/in/findings.txt"; then golden_x=dont_care; fi
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$liberty]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['core_clk', 'ctrl_clk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    [ -n "$hints" ] && echo "hints: ['in/hints']"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
} > "$work/rtl/job.yaml"

# Step 2: the layout netlist against the synthesis netlist, register by
# register, since layout keeps every register's name.
without_scan_out "$synth_netlist" "$work/layout/in/synth.v"
without_scan_out "$layout_netlist" "$work/layout/in/layout.v"
{
    echo "input_paths: ['in/synth.v', 'in/layout.v']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$liberty]"
    echo "registers: paired"
    echo "clock: ['core_clk', 'ctrl_clk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
} > "$work/layout/job.yaml"

status=0
echo "synthesis netlist against the RTL:"
run_job "$work/rtl" || status=$?
if [ $status -eq 0 ]; then
    echo "layout netlist against the synthesis netlist:"
    run_job "$work/layout" || status=$?
fi
case $status in
    0) echo "equivalence: the layout netlist equals the RTL" ;;
    1) echo "equivalence: a netlist differs from its reference" ;;
    2) echo "equivalence: no answer within the budget" ;;
    *) echo "equivalence: the check could not run (exit $status)" ;;
esac
exit $status
