#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# xcheck.py : four-state reset check of the RTL or a netlist
# ------------------------------------------------------------------------------
"""Runs the RTL, or a netlist with the kit's cell and SRAM models, from X
through a reset of both domains, of the core alone and of the control port
alone, and fails when a control output, or a south sample or status beat
while valid, is unknown after the reset asserts. Exit status 1 when the check
fails, 2 when it cannot run."""

import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time

BENCH = "tests/xcheck/reset_xcheck_tb.sv"
BENCH_TOP = "reset_xcheck_tb"
SIMULATE = "tools/check_sim.sh"
PHASES = ("both", "core", "ctrl")
SRAM_MACROS = (
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
)


class CheckError(Exception):
    """The check cannot run: exit status 2."""


def design_files(file_list, design_path):
    """Design files of a list (one a line), or of the design description."""
    if file_list:
        lines = [line.split("#")[0].split("//")[0].strip() for line in open(file_list)]
        return [line for line in lines if line]
    design = json.load(open(design_path))
    files = design.get("files")
    if not files:
        raise CheckError(f"{design_path} lists no files")
    return files


def write_file_list(path, rtl_files):
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise CheckError("PDK_ROOT is not set")
    cells_dir = f"{kit}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    sram_dir = f"{kit}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    files = [f"{cells_dir}/sg13g2_udp.v", f"{cells_dir}/sg13g2_stdcell.v",
             f"{sram_dir}/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    files += [f"{sram_dir}/{macro}.v" for macro in SRAM_MACROS]
    files += [os.path.abspath(file) for file in rtl_files] + [os.path.abspath(BENCH)]
    for file in files:
        if not os.path.isfile(file):
            raise CheckError(f"missing input {file}")
    with open(path, "w") as out:
        out.write("+define+FUNCTIONAL\n")
        out.write("\n".join(files) + "\n")


def run(command, log_path, timeout):
    """Runs a command with its output in a log; a time-out is a failure."""
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log_path}")


def read_log(path):
    """Every line of the run is the bench's own, or the check fails."""
    patterns = {
        "phase": re.compile(r"XCHECK PHASE (\w+) core_clocks (\d+) ctrl_clocks (\d+) unknown (\d+)"),
        "unknown": re.compile(r"XCHECK UNKNOWN (.*)"),
        "read": re.compile(r"XCHECK READ phase (\w+) addr 0x([0-9a-f]{2}) data 0x([0-9a-fxzXZ]{8})"),
        "pass": re.compile(r"XCHECK PASS"),
        "fail": re.compile(r"XCHECK FAIL (.*)"),
    }
    phases = {}
    unknowns = []
    reads = 0
    verdicts = []
    unparsed = []
    for line in open(path, errors="replace"):
        line = line.rstrip("\n")
        if not line.strip():
            continue
        for kind, pattern in patterns.items():
            match = pattern.fullmatch(line)
            if match:
                break
        else:
            unparsed.append(line)
            continue
        if kind == "phase":
            phases[match.group(1)] = tuple(int(value) for value in match.groups()[1:])
        elif kind == "unknown":
            unknowns.append(match.group(1))
        elif kind == "read":
            reads += 1
        else:
            verdicts.append(line)
    faults = [f"unparsed line: {line}" for line in unparsed[:10]]
    if len(verdicts) != 1:
        faults.append(f"{len(verdicts)} verdict lines, one expected")
    for phase in PHASES:
        if phase not in phases:
            faults.append(f"phase {phase} not reported")
        elif min(phases[phase][:2]) == 0:
            faults.append(f"phase {phase} checked no clocks of a domain")
    return phases, unknowns, reads, verdicts, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--files", help="file list in place of the design description's files")
    parser.add_argument("--design", default="design.json", help="design description")
    parser.add_argument("--build", default="build/checks/xcheck", help="work folder")
    parser.add_argument("--timeout", type=int, default=300, help="simulation limit in seconds")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    start = time.time()
    for path in (BENCH, SIMULATE) + ((args.files,) if args.files else (args.design,)):
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
    os.makedirs(args.build, exist_ok=True)

    file_list = os.path.join(args.build, "xcheck.f")
    log_path = os.path.join(args.build, "xcheck.log")
    sources = design_files(args.files, args.design)
    write_file_list(file_list, sources)
    status = run([SIMULATE, "-t", str(args.threads), file_list, BENCH_TOP], log_path, args.timeout)
    phases, unknowns, reads, verdicts, faults = read_log(log_path)
    if status != 0:
        faults.append(f"simulator exit status {status}")

    passed = not faults and not unknowns and verdicts == ["XCHECK PASS"]
    report_path = os.path.join(args.build, "xcheck.rpt")
    with open(report_path, "w") as report:
        report.write(f"design {args.files or args.design}: "
                     + (sources[0] if len(sources) == 1 else f"{len(sources)} files") + "\n\n")
        report.write(f"{'reset':<6} {'core clocks':>11} {'ctrl clocks':>11} {'unknown':>8}\n")
        for phase in PHASES:
            core, ctrl, unknown = phases.get(phase, (0, 0, 0))
            report.write(f"{phase:<6} {core:>11} {ctrl:>11} {unknown:>8}\n")
        report.write(f"\nregister reads: {reads}\n")
        for line in faults + [f"unknown: {text}" for text in unknowns[:20]]:
            report.write(line + "\n")
        report.write(f"\nxcheck: {'PASS' if passed else 'FAIL'}\n")
    print(open(report_path).read().rstrip())
    print(f"xcheck: {time.time() - start:.0f} s, log {log_path}")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError) as error:
        print(f"xcheck: FAIL, {error}", file=sys.stderr)
        sys.exit(2)
