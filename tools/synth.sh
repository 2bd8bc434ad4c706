#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# synth.sh : gatesyn run that stops on constraints it could not apply
# ------------------------------------------------------------------------------
set -uo pipefail

out_dir=$3
mkdir -p "$out_dir"
gatesyn tools/synth.tcl "$@" 2>&1 | tee "$out_dir/gatesyn.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || exit "$status"

# SDC-002 is only a warning: a name that matches nothing or a line that could
# not run. SDC-003 names registers that no clock reaches.
if grep -E '\[SDC-00[23]\]' "$out_dir/gatesyn.log"; then
    echo "synthesis: the constraints above were not applied"
    exit 1
fi
