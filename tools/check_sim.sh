#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# check_sim.sh : poppy run for the scan, reset and power checks
# ------------------------------------------------------------------------------
set -euo pipefail

usage() {
    echo "usage: tools/check_sim.sh [-t THREADS] FILE_LIST TOP [PLUSARG ...]" >&2
    exit 2
}

threads=1
while getopts "t:" option; do
    case $option in
        t) threads=$OPTARG ;;
        *) usage ;;
    esac
done
shift $((OPTIND - 1))
[ $# -ge 2 ] || usage

file_list=$1
top=$2
shift 2
[ -f "$file_list" ] || { echo "check_sim: no file list $file_list" >&2; exit 2; }

# Four states from X, zero delay. The cell models' timing is left out, since
# the checks judge function and netlists carry no SDF here.
exec "${SIM:-poppy}" sim -f "$file_list" --top "$top" --timescale 1ns/1ps -nospecify \
    --seed "${SIM_SEED:-1}" --threads "$threads" "$@"
