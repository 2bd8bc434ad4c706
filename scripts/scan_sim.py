#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_sim.py : shift simulation through every scan chain of a netlist
# ------------------------------------------------------------------------------
"""Traces the scan chains of a stitched netlist from scan_in to scan_out,
shifts a marked pattern through each of them in the simulator and checks that
every scan_out shows it after exactly the chain's length of clocks. Exit
status 1 when the check fails, 2 when it cannot run."""

import argparse
import os
import re
import signal
import subprocess
import sys
import time

CLOCK_PORTS = ("core_clk", "ctrl_clk")
BENCH = "tests/scan/scan_shift_tb.sv"
BENCH_TOP = "scan_shift_tb"
SIMULATE = "tools/check_sim.sh"
SRAM_MACROS = (
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
)

FLOP = re.compile(r"^sg13g2_s?df")
SPARE_PREFIX = "spare_"
SPARE_CELL = re.compile(r"^spare_i(\d+)_")
TIE_NET = re.compile(r"^spare_i(\d+)_(lo|hi)_\d+$")
TIE_CELL = re.compile(r"^sg13g2_tie(lo|hi)$")
ANTENNA = re.compile(r"^sg13g2_antenna")
OUTPUT_PINS = ("Q", "X", "Y", "GCLK", "L_HI", "L_LO")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")


class CheckError(Exception):
    """The check cannot run: exit status 2."""


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Netlist:
    """Cells with their pin nets, loads and drivers of every net, assign
    aliases and port widths of a flat netlist."""

    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.cells = {}
        self.loads = {}
        self.drivers = {}
        self.aliases = {}
        self.widths = {}
        modules = 0
        for statement in text.split(";"):
            words = statement.split()
            if words and words[0] == "endmodule":
                words = words[1:]
                statement = statement.replace("endmodule", "", 1)
            if not words:
                continue
            keyword = words[0]
            if keyword == "module":
                modules += 1
            elif keyword in ("input", "output", "inout"):
                match = re.fullmatch(r"\w+\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)", statement.strip())
                if match:
                    high, low, name = match.groups()
                    self.widths[name] = abs(int(high) - int(low)) + 1 if high else 1
            elif keyword in ("wire", "supply0", "supply1"):
                continue
            elif keyword == "assign":
                match = re.fullmatch(r"\s*assign\s+(.+?)\s*=\s*(.+?)\s*", statement, re.S)
                if not match:
                    raise CheckError(f"{path}: unparsed assign: {statement.strip()[:80]}")
                self.aliases.setdefault(net_name(match.group(2)), []).append(net_name(match.group(1)))
            else:
                self.add_cell(path, statement, words)
        if modules != 1:
            raise CheckError(f"{path}: {modules} modules, a flat netlist has one")

    def add_cell(self, path, statement, words):
        match = re.fullmatch(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*", statement, re.S)
        if not match:
            raise CheckError(f"{path}: unparsed statement: {' '.join(words)[:80]}")
        cell, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+)*)\)", body):
            net = net.strip()
            if net and not net.startswith("{"):
                pins[pin] = net_name(net)
        self.cells[name] = (cell, pins)
        for pin, net in pins.items():
            self.loads.setdefault(net, []).append((name, pin))
            if pin in ("X", "Y", "GCLK"):
                self.drivers[net] = name

    def next_in_chain(self, net):
        """Scan inputs and scan_out ports reached from a net through buffers
        and inverters, each with the number of inversions on the way."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            match = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if match:
                found.append((("port", int(match.group(1))), inversions))
            for alias in self.aliases.get(current, []):
                stack.append((alias, inversions))
            for name, pin in self.loads.get(current, []):
                cell, pins = self.cells[name]
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append((("flop", name), inversions))
                elif BUFFER.match(cell) and pin == "A" and "X" in pins:
                    stack.append((pins["X"], inversions))
                elif INVERTER.match(cell) and pin == "A" and "Y" in pins:
                    stack.append((pins["Y"], inversions + 1))
        return found

    def clock_port(self, flop):
        """Clock port of a flop, up through buffers, inverters and clock gates."""
        net = self.cells[flop][1].get("CLK")
        for _ in range(100):
            if net in CLOCK_PORTS:
                return net
            driver = self.drivers.get(net)
            if driver is None:
                break
            pins = self.cells[driver][1]
            net = pins.get("CLK", pins.get("A"))
        raise CheckError(f"flop {flop} has no clock port at the root of its clock")


def used_spare_flops(netlist):
    """Spare flops taken into the logic: a clock off the tie nets of their own
    island, and a Q that drives a load."""
    island_of_net = {}
    for net in netlist.loads:
        match = TIE_NET.match(net)
        if match:
            island_of_net[net] = match.group(1)
    for name, (cell, pins) in netlist.cells.items():
        match = SPARE_CELL.match(name)
        if match and TIE_CELL.match(cell):
            for net in pins.values():
                island_of_net[net] = match.group(1)

    def is_loaded(net, driver):
        if net in netlist.aliases or re.sub(r"\[\d+\]$", "", net) in netlist.widths:
            return True
        return any(name != driver and not ANTENNA.match(netlist.cells[name][0])
                   for name, _ in netlist.loads.get(net, []))

    used = set()
    for name, (cell, pins) in netlist.cells.items():
        match = SPARE_CELL.match(name)
        if not match or not FLOP.match(cell):
            continue
        clocked = island_of_net.get(pins.get("CLK")) != match.group(1)
        if clocked and any(is_loaded(net, name) for pin, net in pins.items() if pin in OUTPUT_PINS):
            used.add(name)
    return used


def trace_chains(netlist, used):
    """Length, inversion and clock of each chain, the flops on none, and the
    place of each flop on its chain."""
    count = netlist.widths.get("scan_in")
    if not count or count != netlist.widths.get("scan_out"):
        raise CheckError("scan_in and scan_out ports missing or of unequal width")
    chains = []
    on_chain = {}
    for chain in range(count):
        net = f"scan_in[{chain}]"
        flops = []
        inversions = 0
        while True:
            found = netlist.next_in_chain(net)
            if len(found) != 1:
                targets = ", ".join(str(target) for target, _ in found) or "nothing"
                raise CheckError(f"chain {chain}: net {net} after {len(flops)} flops reaches {targets}")
            (kind, target), inverted = found[0]
            inversions += inverted
            if kind == "port":
                if target != chain:
                    raise CheckError(f"chain {chain} ends on scan_out[{target}]")
                break
            if target in on_chain:
                raise CheckError(f"chain {chain}: flop {target} is reached twice")
            on_chain[target] = (chain, len(flops) + 1)
            flops.append(target)
            net = netlist.cells[target][1].get("Q")
            if net is None:
                raise CheckError(f"chain {chain}: flop {target} has no Q net")
        if not flops:
            raise CheckError(f"chain {chain} holds no flop")
        chains.append((len(flops), inversions % 2, netlist.clock_port(flops[0])))
    # Free spare flops stay off the chains, and one found on a chain is a
    # fault. A spare flop in use is a register of the design and belongs on one.
    flops = {name for name, (cell, _) in netlist.cells.items() if FLOP.match(cell)}
    spares = {name for name in flops if name.startswith(SPARE_PREFIX)} - used
    return (chains, sorted(flops - set(on_chain) - spares), sorted(spares - set(on_chain)),
            sorted(spares & set(on_chain)), on_chain)


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def write_file_list(path, netlist, chains):
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise CheckError("PDK_ROOT is not set")
    cells_dir = f"{kit}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    sram_dir = f"{kit}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    files = [f"{cells_dir}/sg13g2_udp.v", f"{cells_dir}/sg13g2_stdcell.v",
             f"{sram_dir}/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    files += [f"{sram_dir}/{macro}.v" for macro in SRAM_MACROS]
    files += [os.path.abspath(netlist), os.path.abspath(BENCH)]
    for file in files:
        if not os.path.isfile(file):
            raise CheckError(f"missing input {file}")
    with open(path, "w") as out:
        out.write(f"+define+FUNCTIONAL\n+define+SCAN_CHAINS={chains}\n")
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


def read_log(path, chains):
    """Every line of the run is the bench's own, or the check fails."""
    patterns = {
        "chain": re.compile(r"SCAN CHAIN (\d+) clock (\w+) length (\d+) checked (\d+)"),
        "error": re.compile(r"SCAN ERROR (.*)"),
        "pass": re.compile(r"SCAN PASS"),
        "fail": re.compile(r"SCAN FAIL (.*)"),
    }
    reported = {}
    errors = []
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
        if kind == "chain":
            chain, clock, length, checked = match.groups()
            reported[int(chain)] = (clock, int(length), int(checked))
        elif kind == "error":
            errors.append(match.group(1))
        else:
            verdicts.append(line)
    faults = [f"unparsed line: {line}" for line in unparsed[:10]]
    if len(verdicts) != 1:
        faults.append(f"{len(verdicts)} verdict lines, one expected")
    for chain, (length, _, clock) in enumerate(chains):
        if chain not in reported:
            faults.append(f"chain {chain} not reported")
        elif reported[chain][:2] != (clock, length):
            faults.append(f"chain {chain} simulated on {reported[chain][0]} with length {reported[chain][1]}")
    return reported, errors, verdicts, faults


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="stitched netlist")
    parser.add_argument("--build", default="build/checks/scan", help="work folder")
    parser.add_argument("--timeout", type=int, default=300, help="simulation limit in seconds")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    start = time.time()
    for path in (args.netlist, BENCH, SIMULATE):
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
    os.makedirs(args.build, exist_ok=True)

    # Chains
    netlist = Netlist(args.netlist)
    used = used_spare_flops(netlist)
    chains, off_chain, spares, spares_on_chain, on_chain = trace_chains(netlist, used)
    in_use = sorted(name for name in used if name in on_chain)
    print(f"scan-sim: {args.netlist}, {len(netlist.cells)} cells, chains of "
          + ", ".join(str(length) for length, _, _ in chains) + " flops")

    # Run
    file_list = os.path.join(args.build, "scan.f")
    log_path = os.path.join(args.build, "scan_sim.log")
    write_file_list(file_list, args.netlist, len(chains))
    plusargs = []
    for chain, (length, inverted, clock) in enumerate(chains):
        plusargs += [f"+length_{chain}={length}", f"+inverted_{chain}={inverted}",
                     f"+ctrl_{chain}={int(clock == 'ctrl_clk')}"]
    status = run([SIMULATE, "-t", str(args.threads), file_list, BENCH_TOP] + plusargs, log_path, args.timeout)
    reported, errors, verdicts, faults = read_log(log_path, chains)
    if status != 0:
        faults.append(f"simulator exit status {status}")
    if off_chain:
        faults.append(f"{len(off_chain)} flops on no chain, first {off_chain[0]}")
    if spares_on_chain:
        faults.append(f"{len(spares_on_chain)} spare flops on a chain, first {spares_on_chain[0]}")

    # Report
    passed = not faults and not errors and verdicts == ["SCAN PASS"]
    report_path = os.path.join(args.build, "scan_sim.rpt")
    with open(report_path, "w") as report:
        report.write(f"netlist {args.netlist}\n\n")
        report.write(f"{'chain':>5}  {'clock':<8} {'length':>6}  {'inverted':>8}  {'clocks checked':<15}\n")
        for chain, (length, inverted, clock) in enumerate(chains):
            checked = reported.get(chain)
            window = f"{length}-{length + checked[2] - 1}" if checked else "none"
            report.write(f"{chain:>5}  {clock:<8} {length:>6}  {inverted:>8}  {window:<15}\n")
        report.write(f"\nflops on no chain: {len(off_chain)}\n")
        report.write(f"spare flops off the chains: {len(spares)}\n")
        report.write(f"spare flops in use on a chain: {len(in_use)}"
                     + "".join(f", {name} on chain {on_chain[name][0]} at {on_chain[name][1]}" for name in in_use)
                     + "\n")
        for line in faults + [f"mismatch: {error}" for error in errors[:20]]:
            report.write(line + "\n")
        report.write(f"\nscan-sim: {'PASS' if passed else 'FAIL'}\n")
    print(open(report_path).read().rstrip())
    print(f"scan-sim: {time.time() - start:.0f} s, log {log_path}")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"scan-sim: FAIL, {error}", file=sys.stderr)
        sys.exit(2)
