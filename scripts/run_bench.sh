#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run_bench.sh : build and run the testbench under Verilator
# ------------------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat >&2 <<'EOF'
usage: scripts/run_bench.sh [-r RTL_LIST] [-d CASE_DIR] [-l] [RUN ...]
  RUN          plusargs of one run, quoted; default: the bench runs in design.json
  -r RTL_LIST  design files, one a line, in place of those in design.json
  -d CASE_DIR  cases from CASE_DIR instead of tests/cases
  -b BUILD_DIR build folder, build/bench unless given
  -l           write build/bench/files.f and stop
EOF
  exit 2
}

build_dir=build/bench
rtl_list=""
case_dir=""
list_only=0
while getopts "r:d:b:l" option; do
  case $option in
    r) rtl_list=$OPTARG ;;
    d) case_dir=$OPTARG ;;
    b) build_dir=$OPTARG ;;
    l) list_only=1 ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))

# Design and bench files
design_field() {
  python3 - "$1" <<'EOF'
import json, sys
design = json.load(open("design.json"))
value = design
for key in sys.argv[1].split("."):
    value = value.get(key) if isinstance(value, dict) else None
    if value is None:
        break
if isinstance(value, dict):
    for name, setting in value.items():
        print(name if setting in (None, True, "") else f"{name}={setting}")
elif isinstance(value, list):
    for item in value:
        print(item)
elif value is not None:
    print(value)
EOF
}

if [[ -n $rtl_list ]]; then
  mapfile -t rtl_files < <(grep -v '^\s*\(#\|$\)' "$rtl_list")
  rtl_inc=()
  defines=()
  bench_files=(tb/gorzow_pcc_tb.sv)
  period_ns=8.695
  default_runs=()
  # The runs and the period stay those of the design description
  if [[ -f design.json ]]; then
    mapfile -t default_runs < <(design_field bench.plusargs)
    period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
  fi
elif [[ -f design.json ]]; then
  mapfile -t rtl_files < <(design_field files)
  mapfile -t rtl_inc < <(design_field inc; design_field bench.inc)
  mapfile -t defines < <(design_field defines; design_field bench.defines)
  mapfile -t bench_files < <(design_field bench.files)
  mapfile -t default_runs < <(design_field bench.plusargs)
  period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
else
  echo "run_bench: no design.json and no -r RTL_LIST" >&2
  exit 1
fi
[[ ${#rtl_files[@]} -gt 0 && ${#bench_files[@]} -gt 0 ]] || { echo "run_bench: no design or bench files" >&2; exit 1; }

if [[ $# -gt 0 ]]; then
  runs=("$@")
else
  runs=("${default_runs[@]}")
fi
[[ ${#runs[@]} -gt 0 ]] || { echo "run_bench: no runs given and none in design.json" >&2; exit 1; }

# Kit models for local runs: the SRAM macros' functional views and the clock gate
sram_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
model_files=(
  "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  tb/cells/sg13g2_slgcp_1.v
)

# Runs from other shells share the build folder, so they take turns.
mkdir -p "$build_dir"
exec 9> "$build_dir/.lock"
flock 9

file_list=$build_dir/files.f
{
  echo "+define+FUNCTIONAL"
  for dir in "${rtl_inc[@]}"; do echo "+incdir+$dir"; done
  for define in "${defines[@]}"; do echo "+define+$define"; done
  printf '%s\n' "${model_files[@]}" "${rtl_files[@]}" "${bench_files[@]}"
} > "$file_list"
for file in $(grep -v '^+' "$file_list"); do
  [[ -f $file ]] || { echo "run_bench: missing $file" >&2; exit 1; }
done
[[ $list_only -eq 1 ]] && exit 0

elapsed() {
  awk -v start="$1" -v now="$(date +%s.%N)" 'BEGIN { printf "%.2f", now - start }'
}

# Build
build_log=$build_dir/verilator.log
start=$(date +%s.%N)
if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module gorzow_pcc_tb \
     -Mdir "$build_dir/obj" -j "$(nproc)" -f "$file_list" > "$build_log" 2>&1; then
  tail -20 "$build_log"
  echo "run_bench: build failed, see $build_log"
  exit 1
fi
printf 'build  %6.1f s\n' "$(elapsed "$start")"

# Runs
failed=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log=$build_dir/${name//[\/=]/_}.log
  extra=()
  [[ -n $case_dir ]] && extra+=("+case_dir=$case_dir")
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  set +e
  "$build_dir/obj/Vgorzow_pcc_tb" $run "${extra[@]}" "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  set -e
  seconds=$(elapsed "$start")
  total=$(awk -v a="$total" -v b="$seconds" 'BEGIN { print a + b }')

  # Verilator closes with lines of its own that begin with "- ".
  last=$(grep -v '^- ' "$log" | tail -1)
  figure=$(grep -o 'FIGURE clocks_per_sample [0-9.]*' "$log" | awk '{print $3}' || true)
  if [[ $status -eq 0 && $last == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-4s %6.2f s  %-28s %s\n' "$verdict" "$seconds" "$name" "${figure:+clocks_per_sample $figure}"
  [[ $verdict == FAIL ]] && grep -v '^- ' "$log" | grep 'ERROR\|BENCH FAIL\|%Error' | head -5 | sed 's/^/     /' || true
done
printf 'runs   %6.1f s in all, %d failed\n' "$total" "$failed"
[[ $failed -eq 0 ]]
