#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gate_mutants.py : enable mutants of hand-placed clock gates
# ------------------------------------------------------------------------------
"""Ties the enable of each listed clock gate on and then off in a scratch copy
of the RTL, runs the twelve bench runs on every mutant and the port-trace
comparison with release 1.3 on each mutant that the bench misses. Exit status 1
when a mutant survives both, 2 when the check cannot run."""

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

BENCH_SCRIPT = "scripts/run_bench.sh"
BENCH_FOLDER = "tb"
CASES = "tests/cases"
GATE_MODULE = "pcc_clock_gate"
TIES = (("on", "1'b1"), ("off", "1'b0"))


class CheckError(Exception):
    """The check cannot run: exit status 2."""


def run(arguments, log_path, environment=None, timeout=None):
    """Runs a command with its output in a log and returns its exit status."""
    with open(log_path, "w") as log:
        process = subprocess.Popen(arguments, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{os.path.basename(arguments[0])} timed out after {timeout} s, see {log_path}")


def list_entries(path):
    lines = [line.split("#")[0].split("//")[0].strip() for line in open(path)]
    return [line for line in lines if line]


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def design_files(file_list):
    """Paths in a list count from the project, or else from the list's folder."""
    files = []
    for entry in list_entries(file_list):
        if not os.path.isfile(entry) and not os.path.isabs(entry):
            entry = os.path.join(os.path.dirname(file_list), entry)
        if not os.path.isfile(entry):
            raise CheckError(f"{file_list}: missing {entry}")
        files.append(os.path.abspath(entry))
    if not files:
        raise CheckError(f"{file_list} lists no files")
    names = [os.path.basename(file) for file in files]
    if len(set(names)) != len(names):
        raise CheckError(f"{file_list} lists two files of the same name")
    return files


def read_gates(path):
    gates = []
    for number, line in enumerate(open(path), 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) != 2:
            raise CheckError(f"{path} line {number}: expected a file name and an instance name")
        gates.append(tuple(fields))
    if not gates:
        raise CheckError(f"{path} lists no gates")
    if len(set(gates)) != len(gates):
        raise CheckError(f"{path} lists a gate twice")
    return gates


def enable_span(text, instance):
    """Start and end of the expression on the gate's enable port."""
    header = re.compile(rf"\b{GATE_MODULE}\s+{re.escape(instance)}\s*\(")
    instances = list(header.finditer(text))
    if len(instances) != 1:
        return None, f"{len(instances)} instances of {GATE_MODULE} {instance}"
    body_start = instances[0].end()
    body_end = text.find(");", body_start)
    if body_end < 0:
        return None, f"{instance} has no end"
    ports = list(re.finditer(r"\.enable\s*\(([^()]*)\)", text[body_start:body_end]))
    if len(ports) != 1:
        return None, f"{len(ports)} enable connections in {instance}"
    return (body_start + ports[0].start(1), body_start + ports[0].end(1)), None


def plan_mutants(files, gates):
    """Every mutant's name, file, span and tie, all checked before any run."""
    by_name = {os.path.basename(file): file for file in files}
    mutants = []
    for file_name, instance in gates:
        if file_name not in by_name:
            raise CheckError(f"gate {file_name} {instance}: no {file_name} in the design files")
        text = open(by_name[file_name]).read()
        span, problem = enable_span(text, instance)
        if problem:
            raise CheckError(f"gate {file_name} {instance}: {problem}, one expected")
        enable = text[span[0]:span[1]].strip()
        stem = os.path.splitext(file_name)[0]
        for tie, value in TIES:
            mutants.append({"name": f"{stem}_{instance}_{tie}", "file": file_name, "instance": instance,
                            "tie": tie, "value": value, "span": span, "enable": enable})
    return mutants


# ------------------------------------------------------------------------------
# Scratch copies
# ------------------------------------------------------------------------------

def scratch_copy(folder, files, mutant=None):
    """A folder that run_bench.sh treats as the project: the RTL copy, its file
    list, the bench script and the testbench."""
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "rtl"))
    os.makedirs(os.path.join(folder, "scripts"))
    copies = []
    for file in files:
        copy = os.path.abspath(os.path.join(folder, "rtl", os.path.basename(file)))
        text = open(file).read()
        if mutant and os.path.basename(file) == mutant["file"]:
            start, end = mutant["span"]
            text = text[:start] + mutant["value"] + text[end:]
        with open(copy, "w") as out:
            out.write(text)
        copies.append(copy)
    with open(os.path.join(folder, "files.f"), "w") as out:
        out.write("\n".join(copies) + "\n")

    # run_bench.sh works from the folder above its own, so a link to it here
    # keeps its build folder and logs apart from every other run.
    os.symlink(os.path.abspath(BENCH_SCRIPT), os.path.join(folder, BENCH_SCRIPT))
    os.symlink(os.path.abspath(BENCH_FOLDER), os.path.join(folder, BENCH_FOLDER))
    return os.path.abspath(os.path.join(folder, "files.f"))


# ------------------------------------------------------------------------------
# Bench and port trace
# ------------------------------------------------------------------------------

def run_label(plusargs):
    """Name under which run_bench.sh reports a run."""
    return plusargs.replace("+", "").replace(" ", ",")


def bench(folder, file_list, runs, threads, timeout):
    """Runs the bench, every run named explicitly, and returns the verdict of
    each run with its first message."""
    # run_bench.sh builds with nproc jobs, and nproc reports OMP_NUM_THREADS
    # when it is set, so this is the job's share of the threads.
    environment = dict(os.environ, OMP_NUM_THREADS=str(threads))
    log_path = os.path.join(folder, "bench.log")
    start = time.time()
    status = run([os.path.join(folder, BENCH_SCRIPT), "-r", file_list, "-d", os.path.abspath(CASES)] + runs,
                 log_path, environment, timeout)
    seconds = time.time() - start

    lines = open(log_path, errors="replace").read().splitlines()
    if any(line.startswith("run_bench: build failed") for line in lines):
        raise CheckError(f"build failed, see {log_path}")
    verdicts = {}
    last = None
    for line in lines:
        match = re.match(r"(PASS|FAIL)\s+[\d.]+ s\s+(\S+)", line)
        if match:
            last = match.group(2)
            verdicts[last] = [match.group(1), ""]
        elif line.startswith("     ") and last and verdicts[last][0] == "FAIL" and not verdicts[last][1]:
            verdicts[last][1] = line.strip()
    missing = [run_label(plusargs) for plusargs in runs if run_label(plusargs) not in verdicts]
    if missing:
        raise CheckError(f"no verdict for {', '.join(missing)} in {log_path}")
    failed = [run_label(plusargs) for plusargs in runs if verdicts[run_label(plusargs)][0] == "FAIL"]
    if (status != 0) != bool(failed):
        raise CheckError(f"run_bench.sh exit status {status} with {len(failed)} failed runs, see {log_path}")
    return {"failed": failed, "verdicts": verdicts, "seconds": seconds}


def port_trace(file_list, folder, threads, timeout):
    """Runs make port-trace and returns the first port that differs from
    release 1.3, if any."""
    # The comparison runs in a make of its own, so a calling make's flags are
    # dropped from its environment.
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    os.makedirs(folder, exist_ok=True)
    log_path = os.path.join(folder, "make.log")
    report = os.path.join(folder, "port_trace.rpt")
    if os.path.exists(report):
        os.remove(report)
    start = time.time()
    status = run(["make", "--no-print-directory", "port-trace", f"PORT_TRACE_FILES={file_list}",
                  f"PORT_TRACE_DIR={folder}", f"PORT_TRACE_THREADS={threads}"], log_path, environment, timeout)
    seconds = time.time() - start

    # make returns 2 for any failed recipe, so the report tells a difference
    # from a comparison that could not run.
    lines = open(report).read().splitlines() if os.path.isfile(report) else []
    if status == 0 and lines and lines[-1] == "port-trace: PASS":
        return {"port": None, "message": "", "seconds": seconds}
    if not lines or lines[0].startswith("cannot run") or lines[-1] != "port-trace: FAIL":
        raise CheckError(f"port trace in {folder} could not run, see {log_path}")
    for line in lines:
        match = re.search(r"edge \d+ at \d+ ps: (\w+) reference \S+, new \S+", line)
        if match:
            return {"port": match.group(1), "message": line, "seconds": seconds}
    for line in lines:
        match = re.search(r"(\w+) edge count differs", line)
        if match:
            return {"port": f"{match.group(1)} edges", "message": line, "seconds": seconds}
    for line in lines:
        if ": new design bench: " in line:
            return {"port": "bench", "message": line, "seconds": seconds}
    raise CheckError(f"port trace in {folder} failed without a difference of the new design, see {report}")


def check_mutant(mutant, args, files, runs, threads):
    folder = os.path.join(args.build, mutant["name"])
    file_list = scratch_copy(folder, files, mutant if mutant["tie"] else None)
    mutant["bench"] = bench(folder, file_list, runs, threads, args.timeout)
    if not mutant["bench"]["failed"]:
        trace_folder = os.path.join(args.build, f"trace_{mutant['name']}")
        mutant["trace"] = port_trace(file_list, trace_folder, threads, args.timeout)
    if mutant["tie"]:
        print(f"gate-mutants: {mutant['name']} {outcome(mutant)}", flush=True)
    else:
        print(f"gate-mutants: baseline {'passes' if outcome(mutant) == 'survived' else 'fails'}", flush=True)
    return mutant


def outcome(mutant):
    if mutant["bench"]["failed"]:
        return "killed"
    if mutant["trace"]["port"]:
        return "caught"
    return "survived"


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def report_lines(args, baseline, mutants, runs, seconds, threads):
    lines = [f"design:   {args.files}", f"gates:    {args.gates}", f"runs:     {len(runs)} bench runs, design.json's and {len(args.extra_runs)} more",
             f"baseline: bench {'PASS' if not baseline['bench']['failed'] else 'FAIL'}, "
             f"port trace {'PASS' if not baseline['trace']['port'] else 'FAIL'}", ""]

    lines.append(f"{'gate':<30}{'enable':<14}{'tie':<5}{'result':<10}{'first failing run or port':<36}"
                 f"{'bench s':>8}{'trace s':>9}")
    for mutant in mutants:
        if mutant["bench"]["failed"]:
            where = "run " + mutant["bench"]["failed"][0]
            if len(mutant["bench"]["failed"]) > 1:
                where += f" (+{len(mutant['bench']['failed']) - 1})"
        elif mutant["trace"]["port"]:
            where = "port " + mutant["trace"]["port"]
        else:
            where = "-"
        trace_seconds = f"{mutant['trace']['seconds']:.0f}" if "trace" in mutant else "-"
        lines.append(f"{mutant['file'] + ' ' + mutant['instance']:<30}{mutant['enable']:<14}{mutant['tie']:<5}"
                     f"{outcome(mutant):<10}{where:<36}{mutant['bench']['seconds']:>8.0f}{trace_seconds:>9}")
    lines.append("")

    for mutant in mutants:
        if mutant["bench"]["failed"]:
            first = mutant["bench"]["failed"][0]
            lines.append(f"{mutant['name']}: {first}: {mutant['bench']['verdicts'][first][1]}")
        elif mutant["trace"]["port"]:
            lines.append(f"{mutant['name']}: {mutant['trace']['message']}")
    lines.append("")

    counts = {result: sum(outcome(mutant) == result for mutant in mutants)
              for result in ("killed", "caught", "survived")}
    lines.append(f"summary: {len(mutants)} mutants, {counts['killed']} killed by the bench, "
                 f"{counts['caught']} caught by the port trace only, {counts['survived']} survived both")
    lines.append(f"time: {seconds:.0f} s, {args.jobs} jobs of {threads} threads")
    lines.append(f"gate-mutants: {'FAIL' if counts['survived'] else 'PASS'}")
    return lines


def write_report(path, lines):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--files", default="rtl/files.f", help="RTL file list")
    parser.add_argument("--gates", default="tests/mutants/gates.txt", help="gates, a file and an instance a line")
    parser.add_argument("--build", default="build/gate_mutants", help="work folder")
    parser.add_argument("--report", help="report file, gate_mutants.rpt in the work folder by default")
    parser.add_argument("--jobs", type=int, default=2, help="mutants checked side by side")
    parser.add_argument("--threads", type=int, default=8, help="threads of all jobs together")
    parser.add_argument("--timeout", type=int, default=1800, help="limit of one bench or port trace in seconds")
    parser.add_argument("--extra-runs", nargs="*", default=[], help="bench runs beyond design.json's, as plusargs")
    args = parser.parse_args()
    args.report = args.report or os.path.join(args.build, "gate_mutants.rpt")
    return args


def main(args):
    start = time.time()
    for tool in ("verilator", "make", "flock"):
        if not shutil.which(tool):
            raise CheckError(f"{tool} not found")
    for path in (args.files, args.gates, BENCH_SCRIPT, "design.json"):
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
    if args.jobs < 1 or args.threads < args.jobs:
        raise CheckError(f"{args.threads} threads cannot serve {args.jobs} jobs")
    threads = args.threads // args.jobs

    # run_bench.sh given a file list falls back to its own list of runs, which
    # lacks races and the cut_min of core_reset, so every run is passed to it.
    runs = json.load(open("design.json")).get("bench", {}).get("plusargs") or []
    if not runs:
        raise CheckError("design.json has no bench runs")
    runs += args.extra_runs

    # Mutants
    files = design_files(args.files)
    mutants = plan_mutants(files, read_gates(args.gates))
    baseline = {"name": "baseline", "tie": None}
    os.makedirs(args.build, exist_ok=True)

    # Bench and port trace, the unmutated design first
    print(f"gate-mutants: baseline and {len(mutants)} mutants, {args.jobs} jobs of {threads} threads", flush=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(check_mutant, mutant, args, files, runs, threads) for mutant in [baseline] + mutants]
        try:
            for job in jobs:
                job.result()
        except Exception:
            for job in jobs:
                job.cancel()
            raise

    # The unmutated design must pass both, or no verdict above means anything.
    if baseline["bench"]["failed"]:
        raise CheckError(f"the unmutated design fails the bench in {', '.join(baseline['bench']['failed'])}")
    if baseline["trace"]["port"]:
        raise CheckError(f"the unmutated design differs from release 1.3: {baseline['trace']['message']}")

    lines = report_lines(args, baseline, mutants, runs, time.time() - start, threads)
    write_report(args.report, lines)
    return 1 if lines[-1].endswith("FAIL") else 0


if __name__ == "__main__":
    options = arguments()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    try:
        sys.exit(main(options))
    except (CheckError, OSError, ValueError) as error:
        write_report(options.report, [f"cannot run: {error}", "gate-mutants: FAIL"])
        sys.exit(2)
