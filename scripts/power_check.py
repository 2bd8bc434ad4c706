#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_check.py : idle against full-load power and gated-flop share
# ------------------------------------------------------------------------------
"""Runs the top-level testbench's full-load and idle cases on a netlist with a
dump window each, at the core clock period of the grade's functional SDC,
takes the switching activity into the timer with the layout's parasitics, and
holds the standard-cell power at idle to at most 15% of full load and the
share of flops behind clock gates to at least 85%. A routed layout needs its
SPEF. Exit status 1 when the check fails, 2 when it cannot run."""

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

IDLE_LIMIT = 0.15
GATED_LIMIT = 0.85
ANNOTATED_LIMIT = 0.95

WRAPPER = "tests/power/power_tb.sv"
WRAPPER_TOP = "power_tb"
SCOPE = "power_tb/bench/dut"
SIMULATE = "tools/check_sim.sh"
POWER_TCL = "scripts/power_check.tcl"
SDC_READER = "flow/views/sdc_text.tcl"
SRAM_MACROS = (
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
)
CORNERS = {"typ": "typ_1p20V_25C", "slow": "slow_1p08V_125C"}


class CheckError(Exception):
    """The check cannot run: exit status 2."""


def run(command, log_path, timeout, env=None):
    """Runs a command with its output in a log; a time-out is a failure."""
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True, env=env)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log_path}")


def window(text):
    start, length = (float(value) for value in text.split(","))
    if start < 0 or length <= 0:
        raise argparse.ArgumentTypeError(f"bad window {text}")
    return start, length


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def core_period(sdc, timeout):
    """core_clk's period in the SDC, as the timer will read it."""
    done = subprocess.run(["tclsh", SDC_READER, sdc], capture_output=True, text=True, timeout=timeout)
    if done.returncode != 0:
        raise CheckError(f"cannot read the clocks of {sdc}: {done.stderr.strip() or done.stdout.strip()}")
    periods = {}
    for line in done.stdout.splitlines():
        words = line.split()
        if words[:1] == ["create_clock"] and "-name" in words and "-period" in words:
            periods[words[words.index("-name") + 1]] = float(words[words.index("-period") + 1])
    if "core_clk" not in periods:
        raise CheckError(f"{sdc} creates no core_clk")
    return periods["core_clk"]


def is_routed(path):
    """Whether any net of the DEF's NETS section carries wires."""
    with open(path, errors="replace") as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    if start < 0:
        raise CheckError(f"{path}: no NETS section")
    end = text.find("\nEND NETS", start)
    return re.search(r"\+ (ROUTED|FIXED|COVER) ", text[start:end]) is not None


# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

def write_file_list(path, netlist, bench):
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise CheckError("PDK_ROOT is not set")
    cells_dir = f"{kit}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    sram_dir = f"{kit}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    files = [f"{cells_dir}/sg13g2_udp.v", f"{cells_dir}/sg13g2_stdcell.v",
             f"{sram_dir}/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    files += [f"{sram_dir}/{macro}.v" for macro in SRAM_MACROS]
    files += [os.path.abspath(file) for file in (netlist, bench, WRAPPER)]
    for file in files:
        if not os.path.isfile(file):
            raise CheckError(f"missing input {file}")
    with open(path, "w") as out:
        out.write("+define+FUNCTIONAL\n")
        out.write("\n".join(files) + "\n")


def read_sim_log(path, name):
    """The bench's own lines and the window marks; anything else fails."""
    patterns = {
        "case": re.compile(r"case \w+: \d+ north, .*"),
        "start": re.compile(r"POWER WINDOW start ([0-9.]+) ns"),
        "end": re.compile(r"POWER WINDOW end ([0-9.]+) ns"),
        "error": re.compile(r"(ERROR clock .*|BENCH FAIL.*|\d+ errors, \d+ shown|POWER ERROR.*)"),
    }
    seen = {}
    faults = []
    for line in open(path, errors="replace"):
        line = line.rstrip("\n")
        if not line.strip():
            continue
        for kind, pattern in patterns.items():
            match = pattern.fullmatch(line)
            if match:
                break
        else:
            faults.append(f"{name}: unparsed line: {line}")
            continue
        if kind == "error":
            faults.append(f"{name}: {line}")
        seen[kind] = line
    for kind in ("case", "start", "end"):
        if kind not in seen:
            faults.append(f"{name}: no {kind} line, the run ended before its window closed")
    return faults


def simulate(name, window_ns, args, file_list, period_ns):
    vcd = os.path.join(args.build, f"{name}.vcd")
    log_path = os.path.join(args.build, f"sim_{name}.log")
    if os.path.exists(vcd):
        os.remove(vcd)
    if not os.path.isdir(os.path.join(args.cases, name)):
        raise CheckError(f"missing case {args.cases}/{name}")
    command = [SIMULATE, "-t", str(args.threads), file_list, WRAPPER_TOP, f"+case={name}",
               f"+case_dir={args.cases}", f"+period_ns={period_ns}", f"+vcd={os.path.abspath(vcd)}",
               f"+window_start_ns={window_ns[0]}", f"+window_ns={window_ns[1]}"]
    start = time.time()
    status = run(command, log_path, args.timeout)
    faults = read_sim_log(log_path, name)
    if status != 0:
        faults.append(f"{name}: simulator exit status {status}")
    if not os.path.isfile(vcd) or os.path.getsize(vcd) == 0:
        faults.append(f"{name}: no activity dump")
    print(f"power-check: {name} simulated in {time.time() - start:.0f} s, "
          f"window {window_ns[0] / 1000:.1f} to {(window_ns[0] + window_ns[1]) / 1000:.1f} us")
    return vcd, faults


# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

def read_results(path):
    """Every line of the timer's result file, or the check fails."""
    results = {"cases": {}, "sources": {}, "root_units": {}}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("flops", "spare_flops", "used_spare_flops", "signal_pins") and len(words) == 2:
            results[words[0]] = int(words[1])
        elif words[0] == "period" and len(words) == 3 and words[1] == "core_clk":
            results["period"] = float(words[2])
        elif words[:2] == ["parasitics", "estimate"] and len(words) == 2:
            results["parasitics"] = {"source": "estimate"}
        elif words[:2] == ["parasitics", "spef"] and len(words) == 6 and words[2::2] == ["unannotated", "partial"]:
            results["parasitics"] = {"source": "spef", "unannotated": int(words[3]), "partial": int(words[5])}
        elif words[0] == "clock_source" and len(words) == 3:
            results["sources"][words[1]] = int(words[2])
        elif words[0] == "root_unit" and len(words) == 3:
            results["root_units"][words[1]] = int(words[2])
        elif words[0] == "case" and len(words) == 16:
            fields = dict(zip(words[2::2], words[3::2]))
            results["cases"][words[1]] = {key: float(value) for key, value in fields.items()}
        else:
            raise CheckError(f"{path}: unparsed line: {line.strip()}")
    for key in ("flops", "spare_flops", "used_spare_flops", "signal_pins", "period", "parasitics"):
        if key not in results:
            raise CheckError(f"{path}: no {key} line")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist to simulate")
    parser.add_argument("--def", dest="def_file", required=True, help="layout of the same netlist")
    parser.add_argument("--spef", default="", help="parasitics of a routed layout")
    parser.add_argument("--sdc", default="constraints/func.sdc", help="functional SDC of the grade")
    parser.add_argument("--corner", choices=sorted(CORNERS), default="typ")
    parser.add_argument("--full", default="workload", help="full-load case")
    parser.add_argument("--idle", default="idle", help="idle case")
    parser.add_argument("--design", default="design.json", help="design description with the bench's clocks")
    parser.add_argument("--bench", default="tb/gorzow_pcc_tb.sv", help="top-level testbench")
    parser.add_argument("--cases", default="tests/cases", help="folder of the bench's cases")
    parser.add_argument("--full-window", type=window, default=(60000.0, 50000.0), help="START_NS,LENGTH_NS")
    parser.add_argument("--idle-window", type=window, default=(20000.0, 50000.0), help="START_NS,LENGTH_NS")
    parser.add_argument("--build", default="build/checks/power", help="work folder")
    parser.add_argument("--timeout", type=int, default=300, help="limit of each step in seconds")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    start = time.time()
    for path in (args.netlist, args.def_file, args.bench, WRAPPER, SIMULATE, POWER_TCL, SDC_READER, args.sdc,
                 args.design) + ((args.spef,) if args.spef else ()):
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
    for variable in ("FLOW_HOME", "PDK_ROOT"):
        if not os.environ.get(variable):
            raise CheckError(f"{variable} is not set")
    routed = is_routed(args.def_file)
    if routed and not args.spef:
        raise CheckError(f"{args.def_file} is routed, so it is timed on its SPEF (--spef), not on an estimate")
    if args.spef and not routed:
        raise CheckError(f"{args.def_file} is not routed, so the SPEF {args.spef} cannot be its parasitics")
    os.makedirs(args.build, exist_ok=True)

    # The bench runs at the grade's core period. The timer takes each pin's
    # toggle rate from the dump, so the SDC's period alone would not change
    # the power. The windows are given at the bench's own period and scaled,
    # so that they hold the same core clocks at every grade.
    bench_period_ns = json.load(open(args.design))["clocks"][0]["period_ns"]
    period_ns = core_period(args.sdc, args.timeout)
    scale = period_ns / bench_period_ns
    windows = {args.full: (args.full_window[0] * scale, args.full_window[1] * scale),
               args.idle: (args.idle_window[0] * scale, args.idle_window[1] * scale)}

    # The layout may be rebuilt while the check runs, so it works on copies.
    netlist = os.path.join(args.build, "netlist.v")
    layout = os.path.join(args.build, "layout.def")
    parasitics = os.path.join(args.build, "layout.spef") if args.spef else ""
    shutil.copyfile(args.netlist, netlist)
    shutil.copyfile(args.def_file, layout)
    if parasitics:
        shutil.copyfile(args.spef, parasitics)

    # Activity
    file_list = os.path.join(args.build, "power.f")
    write_file_list(file_list, netlist, args.bench)
    faults = []
    vcds = {}
    for name, window_ns in windows.items():
        vcds[name], case_faults = simulate(name, window_ns, args, file_list, period_ns)
        faults += case_faults
    if faults:
        for fault in faults[:20]:
            print(f"power-check: {fault}")
        print("power-check: FAIL, the simulations did not run cleanly")
        return 1

    # Power
    results_path = os.path.join(args.build, "power_results.txt")
    timer_log = os.path.join(args.build, "power.log")
    if os.path.exists(results_path):
        os.remove(results_path)
    env = dict(os.environ, POWER_CORNER=CORNERS[args.corner], POWER_DEF=layout, POWER_SDC=args.sdc,
               POWER_SPEF=parasitics, POWER_SCOPE=SCOPE, POWER_RESULTS=results_path,
               POWER_CASES=" ".join(f"{name} {vcd}" for name, vcd in vcds.items()))
    timer_start = time.time()
    status = run(["openroad", "-no_init", "-exit", "-threads", str(args.threads), POWER_TCL], timer_log,
                 args.timeout, env)
    if status != 0 or not os.path.isfile(results_path):
        raise CheckError(f"the timer failed (exit status {status}), see {timer_log}")
    messages = [line.rstrip() for line in open(timer_log, errors="replace")
                if re.match(r"\[(WARNING|ERROR)", line) or line.startswith("Error")]
    faults += [f"timer: {line}" for line in messages[:10]]
    results = read_results(results_path)
    print(f"power-check: timer in {time.time() - timer_start:.0f} s")
    if abs(results["period"] - period_ns) > 1e-6:
        raise CheckError(f"the timer read core_clk at {results['period']} ns from {args.sdc}, "
                         f"the bench ran at {period_ns} ns")
    annotation = results["parasitics"]
    if annotation["source"] != ("spef" if parasitics else "estimate"):
        raise CheckError(f"the timer used the {annotation['source']} parasitics, not those asked for")
    if parasitics and (annotation["unannotated"] or annotation["partial"]):
        faults.append(f"parasitics: {args.spef} leaves {annotation['unannotated']} drivers with loads "
                      f"unannotated and {annotation['partial']} in part, see {timer_log}")

    # Judgement
    cases = results["cases"]
    for name in (args.full, args.idle):
        if name not in cases:
            raise CheckError(f"no power of case {name} in {results_path}")
        annotated = min(1.0, cases[name]["annotated"] / results["signal_pins"])
        cases[name]["coverage"] = annotated
        if annotated < ANNOTATED_LIMIT:
            faults.append(f"{name}: activity on {annotated:.1%} of the pins")
    cells = {name: case["sequential"] + case["combinational"] + case["clock"] for name, case in cases.items()}
    if cells[args.full] <= 0:
        raise CheckError("no full-load power")
    ratio = cells[args.idle] / cells[args.full]
    sources = results["sources"]
    gated = sources.get("gate", 0) / results["flops"] if results["flops"] else 0.0
    strange = {source: count for source, count in sources.items() if source not in ("gate", "port") and count}
    if strange:
        faults.append("flops clocked from neither a gate nor a port: "
                      + ", ".join(f"{count} from {source}" for source, count in strange.items()))
    if ratio > IDLE_LIMIT:
        faults.append(f"idle power {ratio:.1%} of full load, over {IDLE_LIMIT:.0%}")
    if gated < GATED_LIMIT:
        faults.append(f"gated flops {gated:.1%}, under {GATED_LIMIT:.0%}")

    # Report
    report_path = os.path.join(args.build, "power_check.rpt")
    with open(report_path, "w") as report:
        report.write(f"netlist     {args.netlist}\n")
        report.write(f"layout      {args.def_file}\n")
        report.write(f"parasitics  {args.spef if args.spef else 'placement estimate'}\n")
        report.write(f"corner      {CORNERS[args.corner]}\n")
        report.write(f"constraints {args.sdc}, core_clk {period_ns:.3f} ns ({1000 / period_ns:.1f} MHz)\n")
        report.write(f"testbench   {args.bench}, cases in {args.cases}\n")
        report.write(f"bench       core_clk at {period_ns:.3f} ns, windows scaled from the bench's "
                     f"{bench_period_ns:.3f} ns by {scale:.4f}\n\n")
        report.write(f"{'case':<10} {'window (us)':<12} {'sequential':>10} {'combin.':>10} {'clock':>10} "
                     f"{'cells':>10} {'macros':>10}  (mW)\n")
        for name, window_ns in windows.items():
            case = cases[name]
            span = f"{window_ns[0] / 1000:.1f}-{(window_ns[0] + window_ns[1]) / 1000:.1f}"
            report.write(f"{name:<10} {span:<12} {case['sequential'] * 1e3:>10.3f} "
                         f"{case['combinational'] * 1e3:>10.3f} {case['clock'] * 1e3:>10.3f} "
                         f"{cells[name] * 1e3:>10.3f} {case['macro'] * 1e3:>10.3f}\n")
        report.write(f"\npins with activity {min(case['coverage'] for case in cases.values()):7.1%}\n")
        report.write(f"idle / full load   {ratio:7.1%}   limit {IDLE_LIMIT:.0%}\n")
        report.write(f"gated flops        {gated:7.1%}   limit {GATED_LIMIT:.0%} "
                     f"({sources.get('gate', 0)} of {results['flops']}, {sources.get('port', 0)} on a root clock)\n")
        report.write(f"spare flops        {results['spare_flops']:7d}   clock tied, not counted\n")
        report.write(f"spare flops in use {results['used_spare_flops']:7d}   counted with the flops\n")
        units = {}
        for unit, count in results["root_units"].items():
            unit = unit if unit.startswith("u_") else "top level"
            units[unit] = units.get(unit, 0) + count
        report.write("\nflops on a root clock: " + ", ".join(
            f"{unit} {count}" for unit, count in sorted(units.items(), key=lambda item: -item[1])) + "\n")
        for fault in faults:
            report.write(fault + "\n")
        report.write(f"\npower-check: {'PASS' if not faults else 'FAIL'}\n")
    print(open(report_path).read().rstrip())
    print(f"power-check: {time.time() - start:.0f} s, logs in {args.build}")
    return 0 if not faults else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError, subprocess.SubprocessError) as error:
        print(f"power-check: FAIL, {error}", file=sys.stderr)
        sys.exit(2)
