#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# release_faults.sh : the tests of the mended faults on release 1.4
# ------------------------------------------------------------------------------

# Every bench run and directed bench named here must fail on the release's
# RTL, taken from the repository's history. The script fails when one passes
# there or cannot run.

set -euo pipefail
cd "$(dirname "$0")/.."

release=67f7c70
build_dir=${1:-build/release_faults}
runs_file=tests/release_faults.txt

[[ -f $runs_file ]] || { echo "release_faults: missing $runs_file" >&2; exit 2; }
rm -rf "$build_dir/src"
mkdir -p "$build_dir/src"
git archive "$release" rtl design.json | tar -x -C "$build_dir/src"
python3 - "$build_dir/src" > "$build_dir/rtl.list" <<'EOF2'
import json, os, sys
source = sys.argv[1]
for file in json.load(open(os.path.join(source, "design.json")))["files"]:
    print(os.path.abspath(os.path.join(source, file)))
EOF2

failed=0
while read -r kind name rest; do
  [[ -z $kind || $kind == \#* ]] && continue
  case $kind in
    case)
      if scripts/run_bench.sh -b "$build_dir/bench" -r "$build_dir/rtl.list" "+case=$name $rest" \
           > "$build_dir/$name.out" 2>&1; then
        echo "PASS on $release (a failure was expected)  case $name"
        failed=$((failed + 1))
      elif grep -q "^FAIL " "$build_dir/$name.out"; then
        echo "FAIL on $release (expected)  case $name"
        grep -A3 "^FAIL " "$build_dir/$name.out" | tail -3
      else
        echo "cannot run case $name on $release"
        tail -5 "$build_dir/$name.out"
        failed=$((failed + 1))
      fi
      ;;
    directed)
      if scripts/run_directed.sh -x -b "$build_dir/directed" -r "$build_dir/rtl.list" "$name" \
           > "$build_dir/$name.out" 2>&1; then
        echo "FAIL on $release (expected)  directed $name"
        grep 'ERROR\|DIRECTED' "$build_dir/$name.out" | head -3
      else
        echo "not failing on $release as expected  directed $name"
        tail -5 "$build_dir/$name.out"
        failed=$((failed + 1))
      fi
      ;;
    *)
      echo "release_faults: unknown kind $kind in $runs_file" >&2
      exit 2
      ;;
  esac
done < "$runs_file"

if [[ $failed -eq 0 ]]; then
  echo "release-faults: PASS (every test fails on $release)"
else
  echo "release-faults: FAIL ($failed tests do not fail on $release)"
  exit 1
fi
