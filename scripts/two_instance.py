#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# two_instance.py : abutted pair netlist and model against flat slack
# ------------------------------------------------------------------------------
"""'top' writes a netlist of two instances of the macro, the first one's south
outputs driving the second one's north inputs. 'compare' reads the boundary
slack tables of two_instance.tcl and holds the Liberty models to flat timing
at one grade's functional SDC. Exit status 1 on a miss, 2 when an input is
missing or cannot be read."""

import argparse
import csv
import re
import sys

PAIR_MODULE = "gorzow_pair"
INSTANCES = ("u_a", "u_b")
SHARED_PORTS = ("core_clk", "ctrl_clk")
FIELDS = ["corner", "view", "sdc", "core_period_ns", "check", "net", "slack_ns", "startpoint", "endpoint"]
CHECKS = ("setup", "hold")


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Pair netlist
# ------------------------------------------------------------------------------

def read_ports(path, module):
    """Direction and width of each port of the module, in declaration order."""
    ports = {}
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);")
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            match = declaration.match(line)
            if match:
                direction, _, high, low, names = match.groups()
                width = (int(high), int(low)) if high is not None else None
                for name in names.split(","):
                    ports[name.strip()] = (direction, width)
            elif re.match(r"^\s*(wire|reg|assign|endmodule)\b", line) or re.match(r"^\s*\w+\s+[\\\w]", line):
                if ports:
                    break
    if not ports:
        raise InputError(f"{path}: no port declarations of module {module}")
    return ports


def write_pair(ports, module, out):
    abutted = {}
    for name, (direction, width) in ports.items():
        if not name.startswith("s_"):
            continue
        north = "n_" + name[2:]
        if north not in ports:
            raise InputError(f"south port {name} has no north port {north}")
        if direction != "output" or ports[north][0] != "input" or ports[north][1] != width:
            raise InputError(f"{name} and {north} differ in direction or width")
        abutted[name[2:]] = width

    def bus(width):
        return f"[{width[0]}:{width[1]}] " if width else ""

    top_ports = list(SHARED_PORTS)
    declarations = [f"  input {name};" for name in SHARED_PORTS]
    connections = {instance: [] for instance in INSTANCES}
    for instance, prefix in zip(INSTANCES, ("a_", "b_")):
        for name, (direction, width) in ports.items():
            if name in SHARED_PORTS:
                net = name
            elif instance == "u_a" and name[2:] in abutted and name.startswith("s_"):
                net = "abut_" + name[2:]
            elif instance == "u_b" and name[2:] in abutted and name.startswith("n_"):
                net = "abut_" + name[2:]
            else:
                net = prefix + name
                top_ports.append(net)
                declarations.append(f"  {direction} {bus(width)}{net};")
            connections[instance].append(f"    .{name}({net})")
    wires = [f"  wire {bus(width)}abut_{name};" for name, width in abutted.items()]

    lines = [f"// Two {module} instances abutted south to north", ""]
    lines.append(f"module {PAIR_MODULE} ({', '.join(top_ports)});")
    lines.extend(declarations)
    lines.extend(wires)
    for instance in INSTANCES:
        lines.append("")
        lines.append(f"  {module} {instance} (")
        lines.append(",\n".join(connections[instance]))
        lines.append("  );")
    lines.append("endmodule")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    bits = sum(abs(width[0] - width[1]) + 1 if width else 1 for width in abutted.values())
    print(f"two instance: {PAIR_MODULE} in {out}, {len(abutted)} abutted ports, {bits} bits")


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def read_table(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if not rows or rows[0] != FIELDS:
        raise InputError(f"{path}: no header {','.join(FIELDS)}")
    slacks = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(FIELDS):
            raise InputError(f"{path}:{number}: {len(row)} fields")
        record = dict(zip(FIELDS, row))
        if record["check"] not in CHECKS:
            raise InputError(f"{path}:{number}: unknown check {record['check']}")
        try:
            record["core_period_ns"] = float(record["core_period_ns"])
        except ValueError:
            raise InputError(f"{path}:{number}: core_clk period is not a number")
        try:
            record["slack_ns"] = float(record["slack_ns"])
        except ValueError:
            raise InputError(f"{path}:{number}: {record['net']} has no {record['check']} path")
        slacks[(record["check"], record["net"])] = record
    if not slacks:
        raise InputError(f"{path}: no boundary paths")
    return slacks


def compare(args):
    if len(args.tables) % 2:
        raise InputError("tables come in pairs, model then flat")
    lines = []
    misses = []
    periods = set()
    for model_path, flat_path in zip(args.tables[0::2], args.tables[1::2]):
        model = read_table(model_path)
        flat = read_table(flat_path)
        records = list(model.values()) + list(flat.values())
        sdcs = {record["sdc"] for record in records}
        if sdcs != {args.sdc}:
            raise InputError(f"{model_path} and {flat_path} were timed with {', '.join(sorted(sdcs))}, not {args.sdc}")
        periods |= {record["core_period_ns"] for record in records}
        corners = {record["corner"] for record in records}
        views = ({record["view"] for record in model.values()}, {record["view"] for record in flat.values()})
        if len(corners) != 1 or views != ({"model"}, {"flat"}):
            raise InputError(f"{model_path} and {flat_path} are not the model and flat tables of one corner")
        if set(model) != set(flat):
            missing = sorted(set(model) ^ set(flat))
            raise InputError(f"{model_path} and {flat_path} differ in boundary nets, such as {missing[0]}")
        corner = corners.pop()

        lines.append(f"Boundary paths from u_a to u_b at {corner} (ns)")
        header = f"  {'check':<6} {'nets':>5} {'model':>8} {'flat':>8} {'largest difference':>19}  {'at net':<22} result"
        lines.append(header)
        lines.append("  " + "-" * (len(header) - 2))
        for check in CHECKS:
            keys = [key for key in model if key[0] == check]
            if not keys:
                raise InputError(f"{model_path}: no {check} paths")
            differences = {key: model[key]["slack_ns"] - flat[key]["slack_ns"] for key in keys}
            widest = max(keys, key=lambda key: abs(differences[key]))
            worst_model = min(model[key]["slack_ns"] for key in keys)
            worst_flat = min(flat[key]["slack_ns"] for key in keys)
            failed = abs(differences[widest]) > args.tolerance
            lines.append(f"  {check:<6} {len(keys):>5} {worst_model:8.3f} {worst_flat:8.3f} "
                         f"{differences[widest]:+19.3f}  {widest[1]:<22} {'FAIL' if failed else 'pass'}")
            if failed:
                misses.append(f"{corner} {check}: model {model[widest]['slack_ns']:.3f} against flat "
                              f"{flat[widest]['slack_ns']:.3f} at {widest[1]} "
                              f"({flat[widest]['startpoint']} to {flat[widest]['endpoint']})")
        lines.append("")

    if len(periods) != 1:
        raise InputError(f"the tables differ in the core_clk period: {', '.join(f'{period:g}' for period in sorted(periods))} ns")
    period = periods.pop()
    lines.insert(0, f"Constraints {args.sdc}, core_clk period {period:.3f} ns ({1000 / period:.1f} MHz)")
    lines.insert(1, "")
    lines.append(f"Largest difference allowed {args.tolerance:.3f} ns; a positive difference means the model is optimistic.")
    lines.extend(misses)
    verdict = f"FAIL, {len(misses)} miss{'es' if len(misses) > 1 else ''}" if misses else "PASS"
    lines.append(f"two instance: {verdict}")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    top = commands.add_parser("top", help="write the pair netlist")
    top.add_argument("--netlist", required=True)
    top.add_argument("--module", required=True)
    top.add_argument("--out", required=True)
    check = commands.add_parser("compare", help="model against flat boundary slack")
    check.add_argument("tables", nargs="+", help="model and flat CSV files, corner by corner")
    check.add_argument("--sdc", required=True, help="functional SDC that the tables were timed with")
    check.add_argument("--tolerance", type=float, default=0.1, help="largest slack difference, ns")
    check.add_argument("--report", help="file for a copy of the tables")
    args = parser.parse_args()

    try:
        if args.command == "top":
            write_pair(read_ports(args.netlist, args.module), args.module, args.out)
            return 0
        return compare(args)
    except InputError as error:
        print(f"two instance: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
