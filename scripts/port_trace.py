#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# port_trace.py : clock-by-clock output trace comparison against release 1.4
# ------------------------------------------------------------------------------
"""Compares the functional outputs of a new RTL with those of release 1.4,
edge by edge, over every bench run. Files given with --mended replace the
release's own, so that a difference can be tied to a mend. Exit status 1 when
the check fails, 2 when it cannot run."""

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

RELEASE = "67f7c70"
BENCH = "tb/gorzow_pcc_tb.sv"
WRAPPER = "tests/trace/trace_tb.sv"
WRAPPER_TOP = "trace_tb"
SCAN_PORTS = {"scan_out"}
SRAM_MODELS = (
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
)
CLOCK_GATE_MODEL = "tb/cells/sg13g2_slgcp_1.v"


class CheckError(Exception):
    """The check cannot run: exit status 2."""


def run(arguments, log_path, cwd=None, stdin=None, timeout=None):
    """Runs a tool with its output in a log and returns its exit status."""
    with open(log_path, "w") as log:
        process = subprocess.Popen(arguments, stdout=log, stderr=subprocess.STDOUT, stdin=stdin, cwd=cwd,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{os.path.basename(arguments[0])} timed out after {timeout} s, see {log_path}")


def apply_patch(patch_path, source, log_path):
    with open(patch_path) as patch:
        if run(["patch", "-p1", "--forward"], log_path, cwd=source, stdin=patch) != 0:
            raise CheckError(f"{patch_path} does not apply, see {log_path}")


def list_entries(path):
    lines = [line.split("#")[0].split("//")[0].strip() for line in open(path)]
    return [line for line in lines if line]


# ------------------------------------------------------------------------------
# Designs
# ------------------------------------------------------------------------------

def reference_design(folder, mended):
    """Release 1.4 is the release commit's RTL; mended files of the working tree
    replace the release's own."""
    source = os.path.join(folder, "src")
    shutil.rmtree(source, ignore_errors=True)
    os.makedirs(source)
    archive = subprocess.run(["git", "archive", RELEASE, "rtl", "tests/cases"], capture_output=True)
    if archive.returncode != 0:
        raise CheckError(f"git archive {RELEASE}: {archive.stderr.decode().strip()}")
    subprocess.run(["tar", "-x", "-C", source], input=archive.stdout, check=True)
    for file in mended:
        if not os.path.isfile(file) or not os.path.isfile(os.path.join(source, file)):
            raise CheckError(f"mended file {file} is not in both the working tree and {RELEASE}")
        shutil.copyfile(file, os.path.join(source, file))

    release_design = subprocess.run(["git", "show", f"{RELEASE}:design.json"], capture_output=True, text=True)
    if release_design.returncode != 0:
        raise CheckError(f"git show {RELEASE}:design.json: {release_design.stderr.strip()}")
    release = json.loads(release_design.stdout)
    files = release.get("files") or []
    runs = release.get("bench", {}).get("plusargs") or []
    label = RELEASE + (f" with {', '.join(mended)} of the working tree" if mended else "")
    return [os.path.join(source, file) for file in files], label, runs, os.path.join(source, "tests", "cases")


def faulty_design(folder, patch_path, files):
    """The working tree's RTL in a scratch copy with a fault patch applied."""
    source = os.path.join(folder, "src")
    shutil.rmtree(source, ignore_errors=True)
    os.makedirs(source)
    shutil.copytree("rtl", os.path.join(source, "rtl"))
    apply_patch(patch_path, source, os.path.join(folder, "patch.log"))
    return [os.path.join(source, file) for file in files], f"rtl/ with {patch_path}"


def new_files(file_list):
    """Paths in a list count from the project, or else from the list's folder."""
    files = []
    for entry in list_entries(file_list):
        if not os.path.isfile(entry) and not os.path.isabs(entry):
            entry = os.path.join(os.path.dirname(file_list), entry)
        files.append(entry)
    return files


def top_outputs(files, top):
    """Output names of the top module, read from its ANSI port list."""
    declaration = re.compile(rf"\bmodule\s+{top}\b.*?\((.*?)\)\s*;", re.S)
    for file in files:
        text = re.sub(r"//[^\n]*", "", open(file).read())
        match = declaration.search(text)
        if match:
            return re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)?(\w+)",
                              match.group(1))
    raise CheckError(f"no module {top} in the design files")


# ------------------------------------------------------------------------------
# Build and runs
# ------------------------------------------------------------------------------

def build(folder, rtl_files, threads, timeout):
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise CheckError("PDK_ROOT is not set")
    sram_dir = f"{kit}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    files = [f"{sram_dir}/{model}" for model in SRAM_MODELS] + [CLOCK_GATE_MODEL]
    files += rtl_files + [BENCH, WRAPPER]
    files = [os.path.abspath(file) for file in files]
    for file in files:
        if not os.path.isfile(file):
            raise CheckError(f"missing input {file}")

    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as out:
        out.write("+define+FUNCTIONAL\n" + "\n".join(files) + "\n")
    # A build that was cut off can leave broken precompiled headers behind, so
    # only a folder marked complete is built on incrementally.
    objects = os.path.join(folder, "obj")
    stamp = os.path.join(objects, "complete")
    if not os.path.isfile(stamp):
        shutil.rmtree(objects, ignore_errors=True)
    else:
        os.remove(stamp)
    log_path = os.path.join(folder, "verilator.log")
    status = run(["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", "1ns/1ps",
                  "--top-module", WRAPPER_TOP, "-Mdir", objects, "-j", str(threads), "-f", file_list],
                 log_path, timeout=timeout)
    if status != 0:
        raise CheckError(f"build of {folder} failed, see {log_path}")
    open(stamp, "w").close()
    return os.path.join(objects, f"V{WRAPPER_TOP}")


def run_name(plusargs):
    return "_".join(argument.lstrip("+").replace("=", "_").replace("/", "_") for argument in plusargs.split())


def simulate(binary, folder, plusargs, period_ns, case_dir, timeout):
    """Runs the bench once with its trace and returns the bench's faults."""
    name = run_name(plusargs)
    log_path = os.path.join(folder, f"{name}.log")
    trace_path = os.path.join(folder, f"{name}.trace")
    if os.path.exists(trace_path):
        os.remove(trace_path)
    arguments = [binary] + plusargs.split() + [f"+case_dir={os.path.abspath(case_dir)}", f"+period_ns={period_ns}",
                                               f"+trace={trace_path}"]
    status = run(arguments, log_path, timeout=timeout)

    # Verilator closes the log with lines of its own that begin with "- ".
    lines = [line.rstrip("\n") for line in open(log_path, errors="replace") if not line.startswith("- ")]
    faults = [line for line in lines if re.search(r"BENCH FAIL|%Error|Assertion failed|TRACE ERROR", line)]
    if status != 0:
        faults.append(f"exit status {status}, see {log_path}")
    if not lines or lines[-1] != "BENCH PASS":
        faults.append(f"no BENCH PASS at the end of {log_path}")
    return faults


# ------------------------------------------------------------------------------
# Traces
# ------------------------------------------------------------------------------

def read_header(path):
    """Ports of each clock, from the trace's header. A trace without its end line
    was cut short."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"trace {path} missing or empty")
    ports = {}
    with open(path) as trace:
        for line in trace:
            fields = line.split()
            if not fields or fields[0] != "ports":
                break
            ports[fields[1]] = fields[2:]
    with open(path, "rb") as trace:
        trace.seek(max(0, os.path.getsize(path) - 200))
        last = trace.read().decode(errors="replace").rstrip("\n").split("\n")[-1]
    if not ports or not last.startswith("end "):
        raise CheckError(f"trace {path} has no header or no end line")
    return ports


def edges(path, clock):
    with open(path) as trace:
        for line in trace:
            if line.startswith(clock + " "):
                yield line.split()


def compare_clock(plusargs, clock, ports, reference_path, new_path):
    """Edges compared and the first difference of one clock, if any."""
    count = 0
    reference_edges = edges(reference_path, clock)
    new_edges = edges(new_path, clock)
    while True:
        reference = next(reference_edges, None)
        new = next(new_edges, None)
        if reference is None or new is None:
            if reference is None and new is None:
                return count, None
            more = "reference" if new is None else "new design"
            return count, f"{plusargs}: {clock} edge count differs, the {more} trace goes on after edge {count}"
        count += 1
        if reference[:3] != new[:3]:
            return count, (f"{plusargs}: {clock} line {count} is edge {reference[1]} at {reference[2]} ps in the "
                           f"reference and edge {new[1]} at {new[2]} ps in the new design")
        if reference[3:] != new[3:]:
            for port, expected, seen in zip(ports, reference[3:], new[3:]):
                if expected != seen:
                    return count, (f"{plusargs}: {clock} edge {reference[1]} at {reference[2]} ps: {port} "
                                   f"reference {expected}, new {seen}")
            return count, f"{plusargs}: {clock} edge {reference[1]}, the field counts differ"


def compare_run(plusargs, reference_folder, new_folder):
    name = run_name(plusargs)
    reference_path = os.path.join(reference_folder, f"{name}.trace")
    new_path = os.path.join(new_folder, f"{name}.trace")
    reference_ports = read_header(reference_path)
    new_ports = read_header(new_path)
    if reference_ports != new_ports:
        raise CheckError(f"{plusargs}: the two traces record different ports")
    counts = {}
    differences = []
    for clock, ports in reference_ports.items():
        counts[clock], difference = compare_clock(plusargs, clock, ports, reference_path, new_path)
        if counts[clock] == 0:
            raise CheckError(f"{plusargs}: no {clock} edges in the traces")
        if difference:
            differences.append(difference)
    return counts, differences, reference_ports


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new-files", help="RTL file list of the new design in place of design.json's files")
    parser.add_argument("--fault", help="patch applied to a copy of rtl/ to make the new design")
    parser.add_argument("--mended", nargs="*", default=[], help="working-tree files that replace the release's")
    parser.add_argument("--build", default="build/port_trace", help="work folder")
    parser.add_argument("--report", help="report file, port_trace.rpt in the work folder by default")
    parser.add_argument("--threads", type=int, default=4, help="build jobs and parallel runs")
    parser.add_argument("--timeout", type=int, default=300, help="limit of one build or run in seconds")
    args = parser.parse_args()
    args.report = args.report or os.path.join(args.build, "port_trace.rpt")
    return args


def main(args):
    start = time.time()
    for tool in ("verilator", "git", "patch", "tar"):
        if not shutil.which(tool):
            raise CheckError(f"{tool} not found")
    for path in ("design.json", BENCH, WRAPPER) + tuple(file for file in (args.new_files, args.fault) if file):
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
    if args.new_files and args.fault:
        raise CheckError("--fault patches rtl/ and takes no --new-files")

    design = json.load(open("design.json"))
    top = design.get("top")
    period_ns = design.get("clocks", [{}])[0].get("period_ns")
    if not top or not period_ns:
        raise CheckError("design.json lacks the top or the core_clk period")

    # Sources of both designs
    reference_folder = os.path.join(args.build, "reference")
    os.makedirs(reference_folder, exist_ok=True)
    # The runs and cases are the release's own; cases changed or added since
    # then test its faults.
    reference_files, reference_label, runs, case_dir = reference_design(reference_folder, args.mended)
    if not runs:
        raise CheckError(f"design.json of {RELEASE} lists no bench runs")
    if args.fault:
        new_folder = os.path.join(args.build, os.path.splitext(os.path.basename(args.fault))[0])
        os.makedirs(new_folder, exist_ok=True)
        rtl_files, new_label = faulty_design(new_folder, args.fault, design.get("files") or [])
    else:
        new_folder = os.path.join(args.build, "new")
        os.makedirs(new_folder, exist_ok=True)
        if args.new_files:
            rtl_files, new_label = new_files(args.new_files), args.new_files
        else:
            rtl_files, new_label = design.get("files") or [], "rtl/ (design.json)"
    if not rtl_files:
        raise CheckError("the new design has no files")
    functional = {}
    for label, files in (("reference", reference_files), ("new design", rtl_files)):
        functional[label] = set(top_outputs(files, top)) - SCAN_PORTS

    # Builds
    print(f"port-trace: building the reference and the new design, {args.threads} jobs")
    binaries = {}
    for label, folder, files in (("reference", reference_folder, reference_files),
                                 ("new design", new_folder, rtl_files)):
        binaries[label] = build(folder, files, args.threads, args.timeout)
    build_seconds = time.time() - start

    # Runs, both designs side by side
    runs_start = time.time()
    jobs = {}
    with ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        for plusargs in runs:
            for label, folder in (("reference", reference_folder), ("new design", new_folder)):
                jobs[plusargs, label] = pool.submit(simulate, binaries[label], folder, plusargs, period_ns,
                                                    case_dir, args.timeout)
    bench_faults = {key: job.result() for key, job in jobs.items()}
    runs_seconds = time.time() - runs_start

    # Comparison
    compare_start = time.time()
    rows = []
    messages = []
    for plusargs in runs:
        counts, differences, ports = compare_run(plusargs, reference_folder, new_folder)
        traced = {port for names in ports.values() for port in names}
        for label, outputs in functional.items():
            if outputs != traced:
                missing = sorted(outputs - traced) + sorted(traced - outputs)
                raise CheckError(f"the traced ports and the outputs of the {label} differ: {', '.join(missing)}")
        faults = [f"{plusargs}: {label} bench: {fault}"
                  for label in ("reference", "new design") for fault in bench_faults[plusargs, label][:3]]
        rows.append((plusargs, counts, "FAIL" if differences or faults else "PASS"))
        messages += differences + faults
    compare_seconds = time.time() - compare_start

    # Summary
    clocks = list(rows[0][1])
    passed = all(row[2] == "PASS" for row in rows)
    lines = [f"reference:  {reference_label}", f"new design: {new_label}", ""]
    lines.append(f"{'run':<30}" + "".join(f"{clock + ' edges':>16}" for clock in clocks) + "  result")
    for plusargs, counts, verdict in rows:
        lines.append(f"{plusargs:<30}" + "".join(f"{counts[clock]:>16}" for clock in clocks) + f"  {verdict}")
    lines.append("")
    lines += messages
    if messages:
        lines.append("")
    lines.append(f"time: builds {build_seconds:.0f} s, runs {runs_seconds:.0f} s, "
                 f"comparison {compare_seconds:.0f} s, {args.threads} threads")
    lines.append(f"port-trace: {'PASS' if passed else 'FAIL'}")
    write_report(args.report, lines)
    return 0 if passed else 1


def write_report(path, lines):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    options = arguments()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    try:
        sys.exit(main(options))
    except (CheckError, OSError, ValueError, subprocess.CalledProcessError) as error:
        write_report(options.report, [f"cannot run: {error}", "port-trace: FAIL"])
        sys.exit(2)
