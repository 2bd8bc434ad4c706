#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# clock_report.py : insertion delay and skew against the clock targets
# ------------------------------------------------------------------------------
"""Reads the arrival tables of clock_report.tcl, one per stage and corner,
and prints insertion delay and skew of each clock, with the parasitics that
each table was timed on. Exit status 1 on a miss, 2 when a table is missing,
empty or cannot be read."""

import argparse
import csv
import os
import sys

CLOCKS = ("core_clk", "ctrl_clk")
FIELDS = ["stage", "corner", "database", "parasitics", "clock", "kind", "pin", "early_ns", "late_ns"]
SPARE_PREFIX = "spare_"
WINDOW_CORNER = "slow_1p08V_125C"


class InputError(Exception):
    pass


def read_table(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if not rows or rows[0] != FIELDS:
        raise InputError(f"{path}: no header {','.join(FIELDS)}")
    sinks = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(FIELDS):
            raise InputError(f"{path}:{number}: {len(row)} fields")
        record = dict(zip(FIELDS, row))
        try:
            record["early_ns"] = float(record["early_ns"])
            record["late_ns"] = float(record["late_ns"])
        except ValueError:
            raise InputError(f"{path}:{number}: arrival is not a number")
        sinks.append(record)
    if not sinks:
        raise InputError(f"{path}: no sinks")
    parasitics = {(sink["stage"], sink["corner"], sink["database"], sink["parasitics"]) for sink in sinks}
    if len(parasitics) != 1:
        raise InputError(f"{path}: more than one stage, corner, database or source of parasitics")
    _, corner, _, source = parasitics.pop()
    if source != "estimate" and not (source.endswith(".spef") and corner in os.path.basename(source)):
        raise InputError(f"{path}: parasitics {source} are neither the estimate nor a SPEF of {corner}")
    return sinks


def summarize(sinks):
    early = [sink["early_ns"] for sink in sinks]
    late = [sink["late_ns"] for sink in sinks]
    mean = sum((sink["early_ns"] + sink["late_ns"]) / 2 for sink in sinks) / len(sinks)
    srams = [(sink["early_ns"] + sink["late_ns"]) / 2 for sink in sinks if sink["kind"] == "sram"]
    return {
        "sinks": len(sinks),
        "srams": len(srams),
        "min": min(early),
        "mean": mean,
        "max": max(late),
        "skew": max(late) - min(early),
        "sram_mean": sum(srams) / len(srams) if srams else None,
        "first": min(sinks, key=lambda sink: sink["early_ns"])["pin"],
        "last": max(sinks, key=lambda sink: sink["late_ns"])["pin"],
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="CSV files of clock_report.tcl")
    parser.add_argument("--window", nargs=2, type=float, default=[2.0, 2.7], metavar=("MIN", "MAX"),
                        help="insertion delay at every sink at the slow corner, ns")
    parser.add_argument("--skew", type=float, default=0.6, help="largest skew at each corner, ns")
    parser.add_argument("--report", help="file for a copy of the table")
    args = parser.parse_args()

    try:
        tables = [read_table(path) for path in args.tables]
    except InputError as error:
        print(f"clock report: {error}")
        return 2

    lines = []
    misses = []
    sources = []
    spares = []
    header = (f"{'stage':<10} {'corner':<16} {'parasitics':<10} {'clock':<9} {'sinks':>6} {'srams':>5} "
              f"{'min':>6} {'mean':>6} {'max':>6} {'skew':>6} {'sram':>6}  result")
    lines.append(header)
    lines.append("-" * len(header))
    for path, sinks in zip(args.tables, tables):
        stage, corner, database, source = (sinks[0][key] for key in ("stage", "corner", "database", "parasitics"))
        parasitics = "estimate" if source == "estimate" else "spef"
        sources.append(f"  {stage:<10} {corner:<16} {database}, "
                       f"{'placement estimate' if source == 'estimate' else source}")
        spares += [f"  {stage:<10} {corner:<16} {sink['clock']:<9} {sink['pin']:<32} "
                   f"{sink['early_ns']:6.3f} {sink['late_ns']:6.3f}"
                   for sink in sinks if sink["pin"].startswith(SPARE_PREFIX)]
        for clock in CLOCKS:
            found = [sink for sink in sinks if sink["clock"] == clock]
            if not found:
                print(f"clock report: {path}: {clock} reaches no sink")
                return 2
            figures = summarize(found)
            faults = []
            if corner == WINDOW_CORNER:
                if figures["min"] < args.window[0]:
                    faults.append(f"min {figures['min']:.3f} < {args.window[0]:.2f} at {figures['first']}")
                if figures["max"] > args.window[1]:
                    faults.append(f"max {figures['max']:.3f} > {args.window[1]:.2f} at {figures['last']}")
            if figures["skew"] > args.skew:
                faults.append(f"skew {figures['skew']:.3f} > {args.skew:.2f}")
            sram = f"{figures['sram_mean']:6.3f}" if figures["sram_mean"] is not None else f"{'-':>6}"
            lines.append(f"{stage:<10} {corner:<16} {parasitics:<10} {clock:<9} {figures['sinks']:>6} "
                         f"{figures['srams']:>5} {figures['min']:6.3f} {figures['mean']:6.3f} "
                         f"{figures['max']:6.3f} {figures['skew']:6.3f} {sram}  "
                         f"{'FAIL' if faults else 'pass'}")
            misses.extend(f"{stage} {corner} {clock}: {fault}" for fault in faults)

    lines.append("")
    lines.append(f"Window {args.window[0]:.2f} to {args.window[1]:.2f} ns at every sink at {WINDOW_CORNER}, "
                 f"skew at most {args.skew:.2f} ns at every corner; times in ns, derates off.")
    lines.append("Database and parasitics of each stage and corner:")
    lines.extend(sources)
    lines.append("Spare flops among the sinks, early and late:" if spares else "Spare flops among the sinks: none")
    lines.extend(spares)
    lines.extend(misses)
    verdict = f"FAIL, {len(misses)} miss{'es' if len(misses) > 1 else ''}" if misses else "PASS"
    lines.append(f"clock report: {verdict}")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
