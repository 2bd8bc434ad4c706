#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# memory_peak.sh : peak memory in use on the machine while it runs
# ------------------------------------------------------------------------------
# Usage: memory_peak.sh REPORT
# Samples MemTotal - MemAvailable from /proc/meminfo every 5 s until it is
# killed, and keeps the peak and the time of the peak as the report's one line.
set -euo pipefail
report=$1
[ -r /proc/meminfo ] || { echo "memory_peak: /proc/meminfo unreadable" >&2; exit 2; }
: > "$report"
peak=0
start=$(date +%s)
while true; do
    used=$(awk '/^MemTotal:/ {t = $2} /^MemAvailable:/ {a = $2} END {if (t == 0 || a == "") exit 1; print t - a}' /proc/meminfo) \
        || { echo "memory_peak: no MemTotal or MemAvailable in /proc/meminfo" >&2; exit 2; }
    if [ "$used" -gt "$peak" ]; then
        peak=$used
        line="memory peak: $(awk -v k="$peak" 'BEGIN {printf "%.1f", k / 1048576}') GiB in use at $(( $(date +%s) - start )) s"
        echo "$line" > "$report.tmp" && mv "$report.tmp" "$report"
    fi
    sleep 5
done
