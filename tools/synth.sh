#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# synth.sh : gatesyn run that stops on constraints it could not apply
# ------------------------------------------------------------------------------
set -uo pipefail

file_list=$1
sdc_file=$2
out_dir=$3
threads=${4:-4}

# Synthesis reads a copy of the sources, which the equivalence check then
# reads too, so that both see the same text while the RTL is being edited.
snapshot=$out_dir/rtl
rm -rf "$snapshot"
mkdir -p "$snapshot"
list_dir=$(dirname "$file_list")
while read -r line; do
    line=${line%%#*}
    line=${line%%//*}
    line=$(echo "$line" | xargs)
    [ -z "$line" ] && continue
    [ -f "$line" ] || line=$list_dir/$line
    cp "$line" "$snapshot/"
    basename "$line" >> "$snapshot/files.f"
done < "$file_list"

gatesyn tools/synth.tcl "$snapshot/files.f" "$sdc_file" "$out_dir" "$threads" 2>&1 | tee "$out_dir/gatesyn.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || exit "$status"

# SDC-002 is only a warning: a name that matches nothing or a line that could
# not run. SDC-003 names registers that no clock reaches.
if grep -E '\[SDC-00[23]\]' "$out_dir/gatesyn.log"; then
    echo "synthesis: the constraints above were not applied"
    exit 1
fi
