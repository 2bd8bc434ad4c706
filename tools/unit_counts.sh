#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# unit_counts.sh : cells by unit from a hierarchical gatesyn run
# ------------------------------------------------------------------------------
set -euo pipefail

file_list=$1
sdc_file=$2
out_dir=$3
threads=${4:-4}

mkdir -p "$out_dir"
gatesyn tools/unit_counts.tcl "$file_list" "$sdc_file" "$out_dir" "$threads" > "$out_dir/gatesyn.log" 2>&1 \
    || { tail -20 "$out_dir/gatesyn.log"; exit 1; }

python3 - "$out_dir/unit_cells.rpt" > "$out_dir/units.rpt" <<'PYTHON'
import re
import sys

units = ["pcc_passthru", "pcc_sched", "pcc_refwin", "pcc_interp", "pcc_fir", "pcc_corr",
         "pcc_solver", "pcc_store", "pcc_regs_core", "pcc_regs", "pcc_status"]

module = None
cells, buffers, flops, total = {}, {}, {}, None
for line in open(sys.argv[1]):
    heading = re.match(r"=== (.+?) ===", line)
    if heading:
        module = heading.group(1)
        continue
    count = re.match(r"\s+(\d+)\s+[\d.]+\s+cells$", line)
    if count:
        if module == "design hierarchy":
            total = int(count.group(1))
        else:
            cells[module] = int(count.group(1))
        continue
    usage = re.match(r"\s+(\d+)\s+[\d.]+\s+(sg13g2_\w+)$", line)
    if usage and module != "design hierarchy":
        number, cell = int(usage.group(1)), usage.group(2)
        if re.match(r"sg13g2_(buf|tie)", cell):
            buffers[module] = buffers.get(module, 0) + number
        if re.match(r"sg13g2_(s?dfr|dllr)", cell):
            flops[module] = flops.get(module, 0) + number

if total is None or not cells:
    sys.exit("unit counts: no cell usage found in " + sys.argv[1])

rows = []
counted = 0
for unit in units:
    members = [m for m in cells if m == unit or (m.startswith(unit + "_") and not any(
        m == other or m.startswith(other + "_") for other in units if other != unit and len(other) > len(unit)))]
    all_cells = sum(cells[m] for m in members)
    rows.append((unit, all_cells, all_cells - sum(buffers.get(m, 0) for m in members),
                 sum(flops.get(m, 0) for m in members)))
    counted += all_cells

print(f"{'unit':<16}{'cells':>8}{'no buffers':>12}{'flops':>8}{'share':>8}")
for unit, all_cells, logic, flop_count in rows:
    print(f"{unit:<16}{all_cells:>8}{logic:>12}{flop_count:>8}{100 * all_cells / total:>7.1f}%")
rest = total - counted
print(f"{'rest':<16}{rest:>8}{'':>12}{'':>8}{100 * rest / total:>7.1f}%")
print(f"{'total':<16}{total:>8}")
PYTHON
cat "$out_dir/units.rpt"
