#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# lec.sh : eqcheck of a layout netlist against the RTL
# ------------------------------------------------------------------------------
set -euo pipefail

netlist=$1
file_list=$2
work=$3
threads=${4:-4}
hints=${HINTS:-}
budget=${LEC_BUDGET_S:-1800}

top=gorzow_pcc
platform=$FLOW_HOME/platforms/ihp-sg13g2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macro_libs=()
macro_list=""
for master in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
    macro_libs+=(--lib "$kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib")
    macro_list+=", '$kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib'"
done

# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the resolved folder with its inputs one level below.
rm -rf "$work"
mkdir -p "$work/in"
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
# and a copy of the netlist, and scan_en is held low.
gatesyn ref --top $top --lib "$cell_lib" "${macro_libs[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1)
body = re.sub(r"\boutput\s+(\[[0-9]+:[0-9]+\]\s*)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ");" + body)
PY
if [ -n "$hints" ]; then cp -r "$hints" "$work/in/hints"; fi

dont_care=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then dont_care=dont_care; fi

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: ['$cell_lib'$macro_list]"
    echo "mode: replace"
    echo "golden_x: $dont_care"
    echo "coarse_cells: true"
    echo "clock: ['core_clk', 'ctrl_clk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    [ -n "$hints" ] && echo "hints: ['in/hints']"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    echo "report_json: 'report.json'"
    echo "log_file: 'lec.log'"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
    0) echo "equivalence: netlist equals the RTL" ;;
    1) echo "equivalence: netlist differs from the RTL" ;;
    2) echo "equivalence: no answer within the budget" ;;
    *) echo "equivalence: check could not run (exit $status)" ;;
esac
exit $status
