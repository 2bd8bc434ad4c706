#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_breakdown.py : power by unit and by group
# ------------------------------------------------------------------------------
"""Breaks the power of the routed layout down by unit and by group, for the
workload run and for the full-load window, from the bench's activity on the
routed netlist and the views' parasitics. Exit status 1 when the groups do
not add up to the timer's total, 2 when it cannot run."""

import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_check  # noqa: E402

BREAKDOWN_TCL = "scripts/power_breakdown.tcl"
SCOPE = power_check.SCOPE
GATE_MASTERS = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
BUFFER_MASTER = re.compile(r"^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)")
FLOP_MASTER = re.compile(r"^sg13g2_s?df")
PASSIVE_MASTER = re.compile(r"^sg13g2_(decap|fill|antenna)")
TIE_MASTER = re.compile(r"^sg13g2_tie")
SRAM_MASTER = re.compile(r"^RM_IHPSG13")
CLOCK_PORTS = ("core_clk", "ctrl_clk")
SUM_TOLERANCE = 0.002

GROUPS = ("clock buffers", "root gates", "fine gates", "clock wire", "clock pin load", "flop clock pins",
          "registers", "combinational", "SRAMs", "spares, decap, fill")
CLOCK_GROUPS = GROUPS[:6]


class BreakdownError(Exception):
    """The breakdown cannot run: exit status 2."""


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def read_cells(path):
    cells = {}
    ports = {}
    for line in open(path):
        words = line.split()
        if words[0] == "port":
            ports[words[1]] = (words[2], words[3])
            continue
        pins = []
        for field in words[2:]:
            pin, direction, net = field.split(":", 2)
            pins.append((pin, direction, net))
        cells[words[0]] = (words[1], pins)
    return cells, ports


def unit_of_name(name):
    plain = name.replace("\\", "")
    if plain.startswith("spare_"):
        return "spares"
    match = re.match(r"^(u_\w+)\.", plain)
    return match.group(1) if match else None


def clock_network(cells, ports):
    """Cells and nets of the clock trees, traced from the clock ports."""
    loads = collections.defaultdict(list)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, direction, net in pins:
            if direction == "O":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    clock_cells = {}
    sinks = {}
    parent = {}
    strange = []
    nets = set()
    frontier = [(ports[port][1], None, 0) for port in CLOCK_PORTS if port in ports]
    if len(frontier) != len(CLOCK_PORTS):
        raise BreakdownError("a clock port is missing from the layout")
    while frontier:
        net, above, gates = frontier.pop()
        if net in nets:
            continue
        nets.add(net)
        for name, pin in loads[net]:
            master = cells[name][0]
            if master in GATE_MASTERS and pin == "CLK":
                kind = "root gates" if re.match(r"^u_gate_\w+\.", name) else "fine gates"
                outputs, level = [p for p in cells[name][1] if p[1] == "O"], gates + 1
            elif BUFFER_MASTER.match(master) and pin == "A":
                kind = "clock buffers"
                outputs, level = [p for p in cells[name][1] if p[1] == "O"], gates
            elif (FLOP_MASTER.match(master) and pin == "CLK") or (SRAM_MASTER.match(master) and "CLK" in pin):
                sinks[name] = above
                continue
            elif PASSIVE_MASTER.match(master):
                continue
            else:
                strange.append(f"{name} ({master}) pin {pin}")
                continue
            clock_cells[name] = kind
            parent[name] = above
            for _, _, out_net in outputs:
                frontier.append((out_net, name, level))
    return clock_cells, sinks, parent, nets, drivers, loads, strange


def units(cells, ports, clock_cells, sinks, parent, drivers):
    """The unit of every cell: its own name's, else that of the registers,
    SRAMs or ports that it feeds (nearest first), and for a clock cell that
    of most of the sinks below it."""
    unit = {}
    for name in cells:
        named = unit_of_name(name)
        if named:
            unit[name] = named
    output_nets = {net for port, (direction, net) in ports.items() if direction == "O"}

    # Clock cells by the sinks below them
    below = collections.defaultdict(collections.Counter)
    for sink, above in sinks.items():
        sink_unit = unit.get(sink, "top level")
        node = above
        while node is not None:
            below[node][sink_unit] += 1
            node = parent[node]
    for name in clock_cells:
        unit[name] = below[name].most_common(1)[0][0] if below[name] else "clock roots"

    # Logic by the endpoints that it feeds, breadth first
    frontier = []
    for name, (master, pins) in cells.items():
        if name in unit and name not in clock_cells and (FLOP_MASTER.match(master) or SRAM_MASTER.match(master)):
            frontier += [(net, unit[name]) for pin, direction, net in pins if direction != "O"]
    frontier += [(net, "ports") for net in output_nets]
    seen = set()
    while frontier:
        following = []
        for net, label in frontier:
            if net in seen:
                continue
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                continue
            name = driver[0]
            master = cells[name][0]
            if name in clock_cells or FLOP_MASTER.match(master) or SRAM_MASTER.match(master):
                continue
            if name not in unit:
                unit[name] = label
            following += [(in_net, label) for pin, direction, in_net in cells[name][1] if direction != "O"]
        frontier = following
    for name in cells:
        unit.setdefault(name, "unattributed")
    return unit


# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

def read_power(path):
    power = {}
    for line in open(path):
        words = line.split()
        if len(words) != 4:
            raise BreakdownError(f"{path}: unparsed line: {line.strip()}")
        power[words[0]] = tuple(float(word) for word in words[1:])
    return power


def read_totals(path):
    totals = {}
    for line in open(path):
        words = line.split()
        if words[0] == "annotated":
            totals["annotated"] = int(words[1])
        else:
            totals[words[0]] = tuple(float(word) for word in words[1:])
    for group in ("sequential", "combinational", "clock", "macro", "total"):
        if group not in totals:
            raise BreakdownError(f"{path}: no {group} line")
    return totals


def breakdown(cells, unit, clock_cells, power, clock_pins, net_caps):
    """The timer names cells without the layout's escapes, so both are
    matched on the plain name."""
    plain = {name.replace("\\", ""): name for name in cells}
    clock_pins = {name.replace("\\", ""): value for name, value in clock_pins.items()}
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    for timer_name, (internal, switching, leakage) in power.items():
        name = plain.get(timer_name.replace("\\", ""), timer_name)
        if name not in cells:
            table["passive cells"]["spares, decap, fill"] += internal + switching + leakage
            continue
        master, pins = cells[name]
        where = unit[name]
        if name in clock_cells:
            table[where][clock_cells[name]] += internal + leakage
            pin_cap = wire_cap = 0.0
            for pin, direction, net in pins:
                if direction == "O":
                    if net not in net_caps:
                        raise BreakdownError(f"no capacitance of clock net {net}")
                    pin_cap += net_caps[net][0]
                    wire_cap += net_caps[net][1]
            share = wire_cap / (wire_cap + pin_cap) if wire_cap + pin_cap > 0 else 0.0
            table[where]["clock wire"] += switching * share
            table[where]["clock pin load"] += switching * (1 - share)
        elif SRAM_MASTER.match(master):
            table[where]["SRAMs"] += internal + switching + leakage
        elif FLOP_MASTER.match(master) and where != "spares":
            if timer_name.replace("\\", "") not in clock_pins:
                raise BreakdownError(f"no clock-pin power of flop {name}")
            clock_pin = clock_pins[timer_name.replace("\\", "")][0]
            table[where]["flop clock pins"] += clock_pin
            table[where]["registers"] += internal - clock_pin + switching + leakage
        elif where == "spares" or TIE_MASTER.match(master) or PASSIVE_MASTER.match(master):
            table[where]["spares, decap, fill"] += internal + switching + leakage
        else:
            table[where]["combinational"] += internal + switching + leakage
    return table


def write_table(out, title, table, total):
    columns = GROUPS
    widths = [max(8, len(column)) for column in columns]
    rows = sorted(table, key=lambda name: -sum(table[name].values()))
    out.write(f"{title}\n")
    out.write(f"{'unit':<16}" + "".join(f"{column:>{width + 2}}" for column, width in zip(columns, widths))
              + f"{'clock':>10}{'all':>10}{'share':>8}\n")
    sums = collections.defaultdict(float)
    for row in rows:
        values = [table[row].get(column, 0.0) * 1e3 for column in columns]
        clock = sum(values[:len(CLOCK_GROUPS)])
        everything = sum(values)
        for column, value in zip(columns, values):
            sums[column] += value
        out.write(f"{row:<16}" + "".join(f"{value:>{width + 2}.3f}" for value, width in zip(values, widths))
                  + f"{clock:>10.3f}{everything:>10.3f}{everything / (total * 1e3):>8.1%}\n")
    values = [sums[column] for column in columns]
    out.write(f"{'all units':<16}" + "".join(f"{value:>{width + 2}.3f}" for value, width in zip(values, widths))
              + f"{sum(values[:len(CLOCK_GROUPS)]):>10.3f}{sum(values):>10.3f}{sum(values) / (total * 1e3):>8.1%}\n")
    out.write(f"{'share':<16}" + "".join(f"{value / (total * 1e3):>{width + 2}.1%}"
                                        for value, width in zip(values, widths)) + "\n\n")
    return sum(values) / 1e3


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

def run_timer(env, log, timeout, threads):
    status = power_check.run(["openroad", "-no_init", "-exit", "-threads", str(threads), BREAKDOWN_TCL], log,
                             timeout, env)
    if status != 0:
        raise BreakdownError(f"the timer failed (exit status {status}), see {log}")
    for line in open(log, errors="replace"):
        if line.startswith("[ERROR") or line.startswith("Error"):
            raise BreakdownError(f"timer error: {line.strip()}, see {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True, help="parasitics of the power corner")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--corner", choices=sorted(power_check.CORNERS), default="typ")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--bench", default="tb/gorzow_pcc_tb.sv")
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--full-window", type=power_check.window, default=(60000.0, 50000.0))
    parser.add_argument("--build", default="build/checks/breakdown")
    parser.add_argument("--report", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tables-only", action="store_true",
                        help="tables again from the timer's files of an earlier run in the build folder")
    args = parser.parse_args()

    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    start = time.time()
    for path in (args.netlist, args.def_file, args.spef, args.sdc, args.bench, BREAKDOWN_TCL):
        if not os.path.isfile(path):
            raise BreakdownError(f"missing input {path}")
    os.makedirs(args.build, exist_ok=True)
    netlist = os.path.join(args.build, "netlist.v")
    layout = os.path.join(args.build, "layout.def")
    parasitics = os.path.join(args.build, "layout.spef")
    shutil.copyfile(args.netlist, netlist)
    shutil.copyfile(args.def_file, layout)
    shutil.copyfile(args.spef, parasitics)

    # Activity: the whole workload run, as sign-off takes it, and the
    # full-load window of the power check
    bench_period_ns = json.load(open(args.design))["clocks"][0]["period_ns"]
    period_ns = power_check.core_period(args.sdc, args.timeout)
    scale = period_ns / bench_period_ns
    file_list = os.path.join(args.build, "power.f")
    power_check.write_file_list(file_list, netlist, args.bench)
    sim_args = argparse.Namespace(build=args.build, cases=args.cases, threads=args.threads, timeout=args.timeout)
    vcds = {}
    faults = []
    runs = {"full_load": ("workload", (args.full_window[0] * scale, args.full_window[1] * scale)),
            "workload": ("workload", (0.0, 1e9))}
    for run, (case, window_ns) in runs.items():
        if args.tables_only:
            vcds[run] = os.path.join(args.build, f"{run}.vcd")
            continue
        vcd, case_faults = power_check.simulate(case, window_ns, sim_args, file_list, period_ns)
        target = os.path.join(args.build, f"{run}.vcd")
        os.replace(vcd, target)
        if run != case:
            shutil.copyfile(os.path.join(args.build, f"sim_{case}.log"), os.path.join(args.build, f"sim_{run}.log"))
        vcds[run] = target
        # The whole run ends with the bench, before its window would close
        if run == "workload":
            log = open(os.path.join(args.build, f"sim_{run}.log"), errors="replace").read()
            if not re.search(r"^BENCH PASS$", log, re.M):
                case_faults.append(f"{run}: no BENCH PASS line")
            closing = re.compile(r"workload: (no end line.*|unparsed line: (fed \d+ of \d+ descriptors .*"
                                 r"|FIGURE clocks_per_sample [0-9.]+|BENCH PASS))")
            case_faults = [fault for fault in case_faults if not closing.fullmatch(fault)]
        faults += case_faults
    if faults:
        for fault in faults:
            print(f"power-breakdown: {fault}")
        raise BreakdownError("the simulations did not run cleanly")

    # Netlist and clock network
    env = dict(os.environ, BREAKDOWN_CORNER=power_check.CORNERS[args.corner], BREAKDOWN_DEF=layout,
               BREAKDOWN_SDC=args.sdc, BREAKDOWN_SPEF=parasitics, BREAKDOWN_OUT=args.build,
               BREAKDOWN_SCOPE=SCOPE, BREAKDOWN_STEP="connect")
    if not args.tables_only:
        run_timer(env, os.path.join(args.build, "connect.log"), args.timeout, args.threads)
    cells, ports = read_cells(os.path.join(args.build, "cells.txt"))
    clock_cells, sinks, parent, clock_nets, drivers, loads, strange = clock_network(cells, ports)
    unit = units(cells, ports, clock_cells, sinks, parent, drivers)
    driven_clock_nets = sorted(net for net in clock_nets if net in drivers)
    with open(os.path.join(args.build, "clock_nets.txt"), "w") as out:
        out.write("\n".join(driven_clock_nets) + "\n")
    flops = sorted(name for name, (master, _) in cells.items()
                   if FLOP_MASTER.match(master) and unit[name] != "spares")
    with open(os.path.join(args.build, "flops.txt"), "w") as out:
        out.write("\n".join(flops) + "\n")

    # Power of each run
    tables = {}
    totals = {}
    for run, vcd in vcds.items():
        env.update(BREAKDOWN_STEP="power", BREAKDOWN_CASE=run, BREAKDOWN_VCD=vcd,
                   BREAKDOWN_CLOCK_NETS=os.path.join(args.build, "clock_nets.txt"),
                   BREAKDOWN_FLOPS=os.path.join(args.build, "flops.txt"))
        if not args.tables_only:
            run_timer(env, os.path.join(args.build, f"power_{run}.log"), args.timeout, args.threads)
        caps = {}
        for line in open(os.path.join(args.build, "clock_net_caps.txt")):
            name, pin_cap, wire_cap = line.split()
            caps[name] = (float(pin_cap), float(wire_cap))
        power = read_power(os.path.join(args.build, f"cells_{run}.txt"))
        clock_pins = read_power(os.path.join(args.build, f"clock_pins_{run}.txt"))
        tables[run] = breakdown(cells, unit, clock_cells, power, clock_pins, caps)
        totals[run] = read_totals(os.path.join(args.build, f"total_{run}.txt"))

    # Report
    gates = collections.Counter(clock_cells.values())
    with open(args.report, "w") as out:
        out.write(f"netlist     {args.netlist}\nlayout      {args.def_file}\nparasitics  {args.spef}\n")
        out.write(f"corner      {power_check.CORNERS[args.corner]}\nconstraints {args.sdc}, "
                  f"core_clk {period_ns:.3f} ns\n")
        out.write(f"activity    zero-delay simulation of the routed netlist with the bench's workload case: "
                  f"the whole run, and the full-load window {runs['full_load'][1][0] / 1000:.1f} to "
                  f"{sum(runs['full_load'][1]) / 1000:.1f} us\n")
        out.write(f"clock network: {gates['clock buffers']} buffers, {gates['root gates']} root gates, "
                  f"{gates['fine gates']} fine gates, {len(driven_clock_nets)} driven nets, "
                  f"{len(sinks)} sinks\n")
        if strange:
            out.write(f"clock pins of other cells, counted as logic: {', '.join(strange[:10])}\n")
        out.write("\n")
        status = 0
        for run in runs:
            total = totals[run]["total"][3]
            summed = write_table(out, f"{run} (mW; share of the timer's total {total * 1e3:.3f} mW)",
                                 tables[run], total)
            if abs(summed - total) > SUM_TOLERANCE * total:
                out.write(f"FAIL: the groups add up to {summed * 1e3:.3f} mW, the timer's total is "
                          f"{total * 1e3:.3f} mW\n")
                status = 1
        out.write(f"power-breakdown: {'PASS' if status == 0 else 'FAIL'}\n")
    print(open(args.report).read().rstrip())
    print(f"power-breakdown: {time.time() - start:.0f} s, logs in {args.build}")
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (BreakdownError, power_check.CheckError, OSError, ValueError, KeyError,
            subprocess.SubprocessError) as error:
        print(f"power-breakdown: FAIL, {error}", file=sys.stderr)
        sys.exit(2)
