#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run_directed.sh : build and run the directed testbenches
# ------------------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat >&2 <<'EOF2'
usage: scripts/run_directed.sh [-r RTL_LIST] [-b BUILD_DIR] [-x] [NAME ...]
  NAME         bench tests/directed/NAME_tb.sv; default: every bench there
  -r RTL_LIST  design files, one a line, in place of those in design.json
  -b BUILD_DIR build folder, build/directed unless given
  -x           expect every bench to fail (a run on faulty RTL)
EOF2
  exit 2
}

build_dir=build/directed
rtl_args=()
expect_fail=0
while getopts "r:b:x" option; do
  case $option in
    r) rtl_args=(-r "$OPTARG") ;;
    b) build_dir=$OPTARG ;;
    x) expect_fail=1 ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))

if [[ $# -gt 0 ]]; then
  names=("$@")
else
  names=()
  for bench in tests/directed/*_tb.sv; do
    name=$(basename "$bench" _tb.sv)
    names+=("$name")
  done
fi
[[ ${#names[@]} -gt 0 ]] || { echo "run_directed: no benches" >&2; exit 1; }

period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# The design files and kit models are those of the main bench, without its top.
mkdir -p "$build_dir"
scripts/run_bench.sh "${rtl_args[@]}" -b "$build_dir/list" -l
grep -v 'tb/gorzow_pcc_tb.sv' "$build_dir/list/files.f" > "$build_dir/design.f"

failed=0
for name in "${names[@]}"; do
  bench=tests/directed/${name}_tb.sv
  [[ -f $bench ]] || { echo "run_directed: missing $bench" >&2; exit 1; }
  obj=$build_dir/$name
  log=$build_dir/$name.log
  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module "${name}_tb" \
       -Mdir "$obj" -j 4 -f "$build_dir/design.f" "$bench" > "$build_dir/$name.build.log" 2>&1; then
    tail -20 "$build_dir/$name.build.log"
    echo "FAIL build $name"
    failed=$((failed + 1))
    continue
  fi
  set +e
  "$obj/V${name}_tb" "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  set -e
  if [[ $status -eq 0 ]] && grep -q "^DIRECTED PASS $name" "$log" && ! grep -q '%Error\|Assertion failed' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  if [[ $expect_fail -eq 1 ]]; then
    [[ $verdict == FAIL ]] && shown="FAIL (expected)" || { shown="PASS (a failure was expected)"; failed=$((failed + 1)); }
  else
    shown=$verdict
    [[ $verdict == FAIL ]] && failed=$((failed + 1))
  fi
  printf '%-30s %s\n' "$shown" "$name"
  grep 'DIRECTED\|ERROR\|%Error\|Assertion failed' "$log" | head -6 | sed 's/^/     /' || true
done
[[ $failed -eq 0 ]]
