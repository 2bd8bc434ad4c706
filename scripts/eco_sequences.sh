#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# eco_sequences.sh : change's cases on the 1.2 RTL and the changed RTL
# ------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

eco_dir=${1:?usage: eco_sequences.sh ECO_DIR EXTENDED_RUN...}
shift
extended=("$@")
cases=$eco_dir/src/tests/cases
[[ -d $cases && -f $eco_dir/files.f ]] || { echo "eco-sequences: no patched copy in $eco_dir"; exit 2; }

# The twelve runs of the change's bench, without the case folder
mapfile -t runs < <(python3 -c '
import json
for entry in json.load(open("eco/design.json"))["bench"]["plusargs"]:
    print(" ".join(word for word in entry.split() if not word.startswith("+case_dir=")))')
[[ ${#runs[@]} -eq 12 ]] || { echo "eco-sequences: expected 12 runs, found ${#runs[@]}"; exit 2; }

declare -A verdict
for rtl in base change; do
    list=rtl/files.f
    [[ $rtl == change ]] && list=$eco_dir/files.f
    log=$eco_dir/sequences_$rtl.log
    scripts/run_bench.sh -r "$list" -d "$cases" "${runs[@]}" > "$log" 2>&1
    while read -r result _ _ name _; do
        verdict[$rtl,$name]=$result
    done < <(grep -E '^(PASS|FAIL) ' "$log")
done

faults=0
printf '%-28s %-6s %-6s\n' run "1.2" change
for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    base=${verdict[base,$name]:-none}
    change=${verdict[change,$name]:-none}
    want=PASS
    for item in "${extended[@]}"; do [[ $item == "$name" ]] && want=FAIL; done
    note=""
    if [[ $base != "$want" || $change != PASS ]]; then
        note="  expected $want on 1.2 and PASS on the change"
        faults=$((faults + 1))
    fi
    printf '%-28s %-6s %-6s%s\n' "$name" "$base" "$change" "$note"
done
echo "eco-sequences: logs in $eco_dir/sequences_base.log and sequences_change.log"
if [[ $faults -gt 0 ]]; then
    echo "eco-sequences: FAIL, $faults runs not as expected"
    exit 1
fi
echo "eco-sequences: PASS, the extended runs fail on 1.2 and every run passes on the change"
