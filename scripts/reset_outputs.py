#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# reset_outputs.py : reset assertion timing to the output ports
# ------------------------------------------------------------------------------
"""Judges the reset-to-output paths that reset_outputs.tcl wrote: every
output that a reset clears must meet its output delay at every corner and
grade, and the valid, ready and acknowledge ports must be among them. Exit
status 1 when the check fails, 2 when it cannot run."""

import argparse
import csv
import sys

REQUIRED = {
    "u_core_reset": ["s_comp_valid", "w_desc_tready", "w_ref_tready", "e_stat_valid"],
    "u_ctrl_reset": ["e_reg_ack"],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("csv", nargs="+")
    args = parser.parse_args()

    rows = []
    for path in args.csv:
        with open(path) as table:
            rows += list(csv.DictReader(table))
    lines = []
    failed = False
    runs = sorted({(row["corner"], row["sdc"]) for row in rows})
    if len(runs) != len(args.csv):
        lines.append(f"FAIL  {len(args.csv)} tables, {len(runs)} corner and constraint pairs with paths")
        failed = True
    lines.append(f"{'corner':<18}{'constraints':<18}{'reset':<14}{'bits':>6}{'worst setup':>13}"
                 f"{'worst hold':>12}  port of the worst setup")
    for corner, sdc in runs:
        for reset, required in REQUIRED.items():
            group = [row for row in rows if (row["corner"], row["sdc"], row["reset"]) == (corner, sdc, reset)]
            ports = {row["port"].split("[")[0] for row in group}
            for port in required:
                if port not in ports:
                    lines.append(f"FAIL  {corner} {sdc}: no path from {reset} to {port}")
                    failed = True
            if not group:
                continue
            missing = [row["port"] for row in group if row["hold_slack_ns"] == ""]
            if missing:
                lines.append(f"FAIL  {corner} {sdc}: no hold path from {reset} to {', '.join(missing[:4])}")
                failed = True
            setup = min(group, key=lambda row: float(row["setup_slack_ns"]))
            hold = min(float(row["hold_slack_ns"]) for row in group if row["hold_slack_ns"] != "")
            lines.append(f"{corner:<18}{sdc:<18}{reset:<14}{len(group):>6}{float(setup['setup_slack_ns']):>13.3f}"
                         f"{hold:>12.3f}  {setup['port']}")
            if float(setup["setup_slack_ns"]) < 0 or hold < 0:
                lines.append(f"FAIL  {corner} {sdc}: a reset path from {reset} misses its output delay")
                failed = True
    lines.append(f"reset-outputs: {'FAIL' if failed else 'PASS'}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError) as error:
        print(f"reset-outputs: cannot run: {error}")
        sys.exit(2)
