#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# decap_cap.py : supply capacitance of standard cells from ngspice
# ------------------------------------------------------------------------------

import argparse
import concurrent.futures
import math
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

# ------------------------------------------------------------------------------
# Kit and run settings
# ------------------------------------------------------------------------------

KIT = "ihp-sg13g2"
DECAP_CELLS = ("sg13g2_decap_4", "sg13g2_decap_8")
CORNERS = (
    # name   section  volts  celsius
    ("typ",  "mos_tt", 1.20,   25),
    ("slow", "mos_ss", 1.08,  125),
    ("fast", "mos_ff", 1.32,  -40),
)
FREQUENCIES = (1e6, 1e7, 1e8, 1e9)
REPORTED = (1e7, 1e8)
AC_VOLTS = 1e-3
FLAT_LIMIT = 0.02
MIDRAIL = (0.3, 0.7)
MAX_JOBS = 4
TIMEOUT = 300
EPSILON0 = 8.8541878128e-12

# CDL device model against its PSP card in the parameter file
MODEL_CARDS = {
    "sg13_lv_nmos": "sg13g2_lv_nmos_psp",
    "sg13_lv_pmos": "sg13g2_lv_pmos_psp",
}

LEFT_OUT = (
    ("fill", re.compile(r"^sg13g2_fill_")),
    ("decap", re.compile(r"^sg13g2_decap_")),
    ("antenna", re.compile(r"^sg13g2_antenna")),
    ("SRAM", re.compile(r"^RM_IHPSG13_")),
)

SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


class CheckError(Exception):
    pass


def spice_number(text):
    match = re.fullmatch(r"([-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?)(meg|[fpnumk]?)", text.strip().lower())
    if not match:
        raise CheckError(f"cannot read the number '{text}'")
    suffix = match.group(2)
    factor = 1e6 if suffix == "meg" else 1e3 if suffix == "k" else SCALE[suffix]
    return float(match.group(1)) * factor


# ------------------------------------------------------------------------------
# Kit files
# ------------------------------------------------------------------------------

def kit_paths():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise CheckError("PDK_ROOT is not set")
    kit = Path(pdk_root) / KIT
    stdcell = kit / "libs.ref/sg13g2_stdcell"
    paths = {
        "root": Path(pdk_root),
        "spiceinit": kit / "libs.tech/ngspice/.spiceinit",
        "corners": kit / "libs.tech/ngspice/models/cornerMOSlv.lib",
        "parameters": kit / "libs.tech/ngspice/models/sg13g2_moslv_parm.lib",
        "lef": stdcell / "lef/sg13g2_stdcell.lef",
    }
    cdl = sorted((stdcell / "cdl").glob("*.cdl"))
    if len(cdl) != 1:
        raise CheckError(f"expected one CDL file in {stdcell / 'cdl'}, found {len(cdl)}")
    paths["cdl"] = cdl[0]

    # The flow's own Liberty first, the kit's as the fallback
    liberty_name = "sg13g2_stdcell_typ_1p20V_25C.lib"
    candidates = [stdcell / "lib" / liberty_name]
    if os.environ.get("FLOW_HOME"):
        candidates.insert(0, Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib" / liberty_name)
    paths["liberty"] = next((path for path in candidates if path.is_file()), candidates[-1])

    for key, path in paths.items():
        if key != "root" and not path.is_file():
            raise CheckError(f"kit file not found: {path}")
    return paths


def read_cdl(path):
    lines = []
    for raw in path.read_text().splitlines():
        if raw.startswith("+") and lines:
            lines[-1] += " " + raw[1:].strip()
        else:
            lines.append(raw.strip())

    cells = {}
    current = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        head = words[0].upper()
        if head == ".SUBCKT":
            current = {"name": words[1], "pins": words[2:], "directions": {}, "devices": []}
            cells[words[1]] = current
        elif head == ".ENDS":
            current = None
        elif current is None:
            continue
        elif head == "*.PININFO":
            for item in words[1:]:
                pin, _, direction = item.rpartition(":")
                current["directions"][pin] = direction.upper()
        elif not line.startswith("*"):
            nodes = [word for word in words[1:] if "=" not in word]
            parameters = dict(word.lower().split("=", 1) for word in words[1:] if "=" in word)
            current["devices"].append({
                "name": words[0],
                "nodes": nodes[:-1],
                "model": nodes[-1],
                "parameters": parameters,
            })
    return cells


def read_lef_sizes(path):
    sizes = {}
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", path.read_text(), re.M | re.S):
        size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_leakage(path, cells):
    text = path.read_text()
    unit = re.search(r'leakage_power_unit\s*:\s*"?([0-9.]+)\s*([fpnum]?)W"?', text)
    if not unit:
        raise CheckError(f"{path}: no leakage_power_unit")
    to_nw = float(unit.group(1)) * SCALE[unit.group(2)] / 1e-9

    leakage = {}
    for cell in cells:
        start = re.search(rf'\bcell\s*\(\s*"?{re.escape(cell)}"?\s*\)', text)
        if not start:
            raise CheckError(f"{path}: no cell {cell}")
        following = re.compile(r"\bcell\s*\(").search(text, start.end())
        body = text[start.end():following.start() if following else len(text)]
        value = re.search(r"cell_leakage_power\s*:\s*([-+0-9.eE]+)", body)
        if not value:
            raise CheckError(f"{path}: {cell} has no cell_leakage_power")
        leakage[cell] = float(value.group(1)) * to_nw
    return leakage, f'{unit.group(1)}{unit.group(2)}W'


def read_oxides(paths):
    """Oxide thickness and permittivity of every PSP card, with each corner's
    scale factor applied."""
    parameters = paths["parameters"].read_text()
    corner_text = paths["corners"].read_text()
    oxides = {}
    for device, card in MODEL_CARDS.items():
        block = re.search(rf"^\.model\s+{card}\s(.*?)(?=^\.model|\Z)", parameters, re.M | re.S)
        if not block:
            raise CheckError(f"{paths['parameters']}: no model card {card}")
        toxo = re.search(r"\btoxo\s*=\s*'([0-9.eE+-]+)\s*\*\s*(\w+)'", block.group(1))
        epsroxo = re.search(r"\bepsroxo\s*=\s*([0-9.eE+-]+)", block.group(1))
        if not toxo or not epsroxo:
            raise CheckError(f"{paths['parameters']}: cannot read toxo or epsroxo of {card}")
        factors = {}
        for corner, section, _, _ in CORNERS:
            body = re.search(rf"^\.LIB\s+{section}\s*$(.*?)^\.ENDL", corner_text, re.M | re.S | re.I)
            factor = body and re.search(rf"\.param\s+{toxo.group(2)}\s*=\s*([0-9.eE+-]+)", body.group(1))
            if not factor:
                raise CheckError(f"{paths['corners']}: no {toxo.group(2)} in section {section}")
            factors[corner] = float(factor.group(1))
        oxides[device] = {
            "card": card,
            "toxo": float(toxo.group(1)),
            "epsroxo": float(epsroxo.group(1)),
            "factor_name": toxo.group(2),
            "factors": factors,
        }
    return oxides


def read_netlist(path):
    modules = set()
    counts = {}
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in path.read_text().splitlines():
        declared = re.match(r"^\s*module\s+([A-Za-z_][\w$]*)", line)
        if declared:
            modules.add(declared.group(1))
            continue
        match = instance.match(line)
        if match and match.group(1) not in keywords:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    nested = sorted(modules & set(counts))
    if nested:
        raise CheckError(f"{path}: hierarchical netlist (instances of {', '.join(nested)}), flatten it first")
    if not counts:
        raise CheckError(f"{path}: no cell instances found")
    return counts


# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

def subckt_text(cell):
    lines = [f".subckt {cell['name']} {' '.join(cell['pins'])}"]
    for device in cell["devices"]:
        if device["model"] not in MODEL_CARDS or not device["name"].upper().startswith("M"):
            raise CheckError(f"{cell['name']}: device {device['name']} ({device['model']}) is not supported")
        parameters = " ".join(f"{key}={value}" for key, value in device["parameters"].items())
        lines.append(f"X{device['name']} {' '.join(device['nodes'])} {device['model']} {parameters}")
    lines.append(".ends")
    return "\n".join(lines)


def deck_head(title, paths, section, celsius, cell):
    return "\n".join([
        title,
        f".lib {paths['corners']} {section}",
        "",
        subckt_text(cell),
        "",
        f".temp {celsius}",
    ])


def ac_lines(data_file, sources):
    vectors = " ".join(f"imag(i({source}))" for source in sources)
    return [
        f"ac dec 1 {FREQUENCIES[0]:g} {FREQUENCIES[-1]:g}",
        f"wrdata {data_file} {vectors}",
    ]


def decap_deck(cell, paths, corner, deck_dir):
    name, section, volts, celsius = corner
    stem = f"{cell['name']}_{name}"
    probes = []
    for device in cell["devices"]:
        instance = f"@n.x1.x{device['name'].lower()}.n{device['model']}"
        probes += [f"{instance}[{var}]" for var in ("vgs", "vth", "cgg", "cgsol", "cgdol")]

    supplies = {"VDD": "vdd", "VSS": "0"}
    if sorted(cell["pins"]) != sorted(supplies):
        raise CheckError(f"{cell['name']}: a decoupling cell must have exactly the pins VDD and VSS")
    nodes = " ".join(supplies[pin] for pin in cell["pins"])

    text = "\n".join([
        deck_head(f"* {cell['name']} supply capacitance, {name} corner", paths, section, celsius, cell),
        f"VDD vdd 0 dc {volts} ac {AC_VOLTS:g}",
        f"X1 {nodes} {cell['name']}",
        "",
        ".control",
        "op",
        "print i(vdd)",
        *(f"print {probe}" for probe in probes),
        *ac_lines(deck_dir / f"{stem}.ac", ["vdd"]),
        ".endc",
        ".end",
        "",
    ])
    return stem, text


def master_deck(cell, paths, deck_dir):
    _, section, volts, celsius = CORNERS[0]
    stem = cell["name"]
    body = []
    for state in (0, 1):
        supply = f"vdd{state}"
        nodes = []
        for pin in cell["pins"]:
            direction = cell["directions"].get(pin)
            if pin == "VDD":
                nodes.append(supply)
            elif pin == "VSS":
                nodes.append("0")
            elif direction == "I":
                # Clock pins stay low in both states, so a flop or clock gate holds its state
                nodes.append(supply if state and pin != "CLK" else "0")
            elif direction == "O":
                nodes.append(f"out{state}_{pin.lower()}")
            else:
                raise CheckError(f"{cell['name']}: pin {pin} has no usable PININFO direction")
        body += [
            f"{supply.upper()} {supply} 0 dc {volts} ac {AC_VOLTS:g}",
            f"X{state} {' '.join(nodes)} {cell['name']}",
        ]

    text = "\n".join([
        deck_head(f"* {cell['name']} supply capacitance, inputs at 0 and at 1", paths, section, celsius, cell),
        *body,
        "",
        ".control",
        "op",
        "print i(vdd0) i(vdd1)",
        "print all",
        *ac_lines(deck_dir / f"{stem}.ac", ["vdd0", "vdd1"]),
        ".endc",
        ".end",
        "",
    ])
    return stem, text


# ------------------------------------------------------------------------------
# Running ngspice
# ------------------------------------------------------------------------------

def run_deck(stem, text, deck_dir, env):
    deck = deck_dir / f"{stem}.cir"
    log = deck_dir / f"{stem}.log"
    data = deck_dir / f"{stem}.ac"
    data.unlink(missing_ok=True)
    deck.write_text(text)
    with open(log, "w") as out:
        try:
            status = subprocess.run(["ngspice", "-b", deck.name], cwd=deck_dir, env=env, stdout=out,
                                    stderr=subprocess.STDOUT, timeout=TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"ngspice timed out after {TIMEOUT} s on {deck}")
    output = log.read_text()
    if status != 0:
        raise CheckError(f"ngspice exited {status} on {deck}, see {log}")
    bad = [line for line in output.splitlines() if re.search(r"\berror\b|aborted|failed|singular", line, re.I)]
    if bad:
        raise CheckError(f"ngspice reported '{bad[0].strip()}' on {deck}, see {log}")

    printed = {}
    for line in output.splitlines():
        match = re.match(r"^(\S+) = (\S+)$", line.strip())
        if match:
            try:
                printed[match.group(1).lower()] = float(match.group(2))
            except ValueError:
                pass

    if not data.is_file():
        raise CheckError(f"no AC output {data}, see {log}")
    rows = [[float(value) for value in line.split()] for line in data.read_text().splitlines() if line.strip()]
    if len(rows) != len(FREQUENCIES):
        raise CheckError(f"{data}: expected {len(FREQUENCIES)} frequencies, found {len(rows)}")
    curves = []
    for column in range(1, len(rows[0]), 2):
        curve = {}
        for row, frequency in zip(rows, FREQUENCIES):
            if not math.isclose(row[0], frequency, rel_tol=1e-6):
                raise CheckError(f"{data}: unexpected frequency {row[0]:g}")
            capacitance = -row[column] / (2 * math.pi * frequency * AC_VOLTS)
            if not math.isfinite(capacitance) or capacitance <= 0:
                raise CheckError(f"{data}: capacitance {capacitance:g} F at {frequency:g} Hz is not positive")
            curve[frequency] = capacitance
        curves.append(curve)
    return printed, curves


def need(printed, key, where):
    value = printed.get(key.lower())
    if value is None or not math.isfinite(value):
        raise CheckError(f"{where}: no value for {key} in the ngspice output")
    return value


def run_all(jobs, env, workers):
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        futures = {key: pool.submit(run_deck, *job, env) for key, job in jobs.items()}
        return {key: future.result() for key, future in futures.items()}


def gate_area(device):
    parameters = device["parameters"]
    return (spice_number(parameters["w"]) * spice_number(parameters["l"])
            * spice_number(parameters.get("m", "1")))


def oxide_capacitance(device, oxides, corner):
    oxide = oxides[device["model"]]
    return gate_area(device) * EPSILON0 * oxide["epsroxo"] / (oxide["toxo"] * oxide["factors"][corner])


def flatness(curve):
    return curve[REPORTED[1]] / curve[REPORTED[0]] - 1


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Supply capacitance of SG13G2 standard cells with ngspice.")
    parser.add_argument("--build", required=True, type=Path, help="work folder for decks and outputs")
    parser.add_argument("--report", type=Path, help="report file (default BUILD/decap_cap.rpt)")
    parser.add_argument("--netlist", type=Path, help="gate-level Verilog for the intrinsic cell capacitance")
    parser.add_argument("--cells", default=",".join(DECAP_CELLS), help="decoupling cells, comma separated")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS, help=f"parallel ngspice runs, at most {MAX_JOBS}")
    args = parser.parse_args()
    started = time.time()

    # Decks and the kit's run-time files may go to the build folder, never
    # among the sources.
    repository = Path(__file__).resolve().parent.parent
    build = args.build.resolve()
    report_path = (args.report or build / "decap_cap.rpt").resolve()
    for option, given in (("--build", args.build), ("--report", args.report or build)):
        for path in (Path(os.path.abspath(given)), given.resolve()):
            in_build = repository / "build" in path.parents or path == repository / "build"
            if (path == repository or repository in path.parents) and not in_build:
                raise CheckError(f"{option} {given} is inside the repository, use build/ or a folder outside it")
    report_path.unlink(missing_ok=True)
    workers = max(1, min(args.jobs, MAX_JOBS))
    if shutil.which("ngspice") is None:
        raise CheckError("ngspice is not on PATH")

    # Kit data
    paths = kit_paths()
    cdl = read_cdl(paths["cdl"])
    sizes = read_lef_sizes(paths["lef"])
    oxides = read_oxides(paths)
    decaps = [name for name in args.cells.split(",") if name]
    for name in decaps:
        if name not in cdl:
            raise CheckError(f"cell {name} has no CDL entry in {paths['cdl']}")
        if name not in sizes:
            raise CheckError(f"cell {name} has no SIZE in {paths['lef']}")
    leakage, leakage_unit = read_leakage(paths["liberty"], decaps)

    # Masters of the netlist
    counts, left_out, masters = {}, {}, []
    if args.netlist:
        counts = read_netlist(args.netlist)
        for master in sorted(counts):
            group = next((label for label, pattern in LEFT_OUT if pattern.match(master)), None)
            if group:
                left_out[master] = group
            elif master not in cdl:
                raise CheckError(f"master {master} of {args.netlist} has no CDL entry in {paths['cdl']}")
            else:
                masters.append(master)

    # Work folder
    deck_dir = build / "decks"
    deck_dir.mkdir(parents=True, exist_ok=True)
    shutil.copy(paths["spiceinit"], deck_dir / ".spiceinit")
    env = dict(os.environ, PDK=KIT, PDK_ROOT=str(paths["root"]))

    # Simulation
    jobs = {}
    for name in decaps:
        for corner in CORNERS:
            stem, text = decap_deck(cdl[name], paths, corner, deck_dir)
            jobs[(name, corner[0])] = (stem, text, deck_dir)
    for master in masters:
        stem, text = master_deck(cdl[master], paths, deck_dir)
        jobs[master] = (stem, text, deck_dir)
    results = run_all(jobs, env, workers)

    warnings = []
    lines = []
    rule = "-" * 100

    # ------------------------------------------------------------------
    # Decoupling cells
    # ------------------------------------------------------------------
    lines += [rule, "Decoupling cells", rule, ""]
    lines.append(f"Models: {paths['corners']} (sections {', '.join(c[1] for c in CORNERS)}).")
    lines.append(f"Netlists: {paths['cdl']}. Cell sizes: {paths['lef']}.")
    lines.append(f"Leakage: {paths['liberty']} (leakage_power_unit {leakage_unit}).")
    lines.append(f"C = -Im(I(VDD)) / (2 pi f Vac) with Vac = {AC_VOLTS:g} V on the DC supply. "
                 f"Hand value is the gate area times Cox = eps0 * epsroxo / toxo.")
    for device, oxide in oxides.items():
        scaled = ", ".join(f"{corner} x{factor:g}" for corner, factor in oxide["factors"].items())
        cox = EPSILON0 * oxide["epsroxo"] / oxide["toxo"] * 1e15 / 1e12
        lines.append(f"  {device:<14s} card {oxide['card']}: toxo = {oxide['toxo'] * 1e9:.4f} nm * "
                     f"{oxide['factor_name']} ({scaled}), epsroxo = {oxide['epsroxo']:g}, "
                     f"Cox(typ) = {cox:.2f} fF/um2")
    lines.append("The decap gates are biased into inversion (Vgs = VDD), and source, drain and bulk of each")
    lines.append("device share one supply, so junction capacitance is shorted out. The n-well to substrate")
    lines.append("diode is not in the CDL and is not included. The simulated value stays below the hand value,")
    lines.append("because the model shortens the channel (leff) and adds poly depletion and the quantum correction")
    lines.append("(qmc) to toxo. Cg op is cgg + cgsol + cgdol from the operating point.")
    lines.append("")

    summary = []
    for name in decaps:
        cell = cdl[name]
        width, height = sizes[name]
        area = width * height
        lines.append(f"{name}  ({width:g} x {height:g} um = {area:.4f} um2, "
                     f"Liberty leakage {leakage[name]:.3f} nW at typ)")
        lines.append("")

        # Devices and operating point
        typ_printed, _ = results[(name, "typ")]
        lines.append(f"  {'device':<6s} {'model':<13s} {'W um':>7s} {'L um':>7s} {'ng':>3s} {'m':>3s} "
                     f"{'area um2':>9s} {'hand fF':>8s} {'Vgs V':>7s} {'Vth V':>7s} {'Cg op fF':>9s}")
        for device in cell["devices"]:
            parameters = device["parameters"]
            w_um = spice_number(parameters["w"]) * 1e6
            l_um = spice_number(parameters["l"]) * 1e6
            fingers = int(spice_number(parameters.get("ng", "1")))
            multiplier = int(spice_number(parameters.get("m", "1")))
            hand = oxide_capacitance(device, oxides, "typ") * 1e15
            instance = f"@n.x1.x{device['name'].lower()}.n{device['model']}"
            where = f"{name} typ"
            vgs = need(typ_printed, f"{instance}[vgs]", where)
            vth = need(typ_printed, f"{instance}[vth]", where)
            gate = sum(need(typ_printed, f"{instance}[{var}]", where) for var in ("cgg", "cgsol", "cgdol"))
            lines.append(f"  {device['name']:<6s} {device['model']:<13s} {w_um:7.3f} {l_um:7.3f} {fingers:3d} "
                         f"{multiplier:3d} {gate_area(device) * 1e12:9.4f} {hand:8.2f} {vgs:7.3f} {vth:7.3f} {gate * 1e15:9.2f}")
            if vgs <= vth:
                warnings.append(f"{name} {device['name']}: Vgs {vgs:.3f} V is not above Vth {vth:.3f} V")
        lines.append("")

        # Corners
        lines.append(f"  {'corner':<6s} {'V':>5s} {'T C':>5s} {'C 10MHz fF':>11s} {'C 100MHz fF':>12s} "
                     f"{'fF/um2':>7s} {'hand fF':>8s} {'sim/hand':>9s} {'I dc nA':>9s} {'P dc nW':>8s}")
        for corner, section, volts, celsius in CORNERS:
            printed, curves = results[(name, corner)]
            curve = curves[0]
            current = -need(printed, "i(vdd)", f"{name} {corner}")
            hand = sum(oxide_capacitance(device, oxides, corner) for device in cell["devices"])
            low, high = (curve[frequency] * 1e15 for frequency in REPORTED)
            lines.append(f"  {corner:<6s} {volts:5.2f} {celsius:5d} {low:11.3f} {high:12.3f} {low / area:7.3f} "
                         f"{hand * 1e15:8.2f} {low / (hand * 1e15):9.3f} {current * 1e9:9.4f} "
                         f"{current * volts * 1e9:8.4f}")
            if abs(flatness(curve)) > FLAT_LIMIT:
                warnings.append(f"{name} {corner}: C changes {flatness(curve) * 100:+.1f}% from 10 to 100 MHz")
            if corner == "typ":
                summary.append(f"decap: {name} typ {low:.1f} fF")
                typ_power = current * volts * 1e9
        spread = ", ".join(f"{frequency / 1e6:g} MHz {value * 1e15:.3f}"
                           for frequency, value in results[(name, "typ")][1][0].items())
        lines.append(f"  typ C by frequency (fF): {spread}")
        lines.append(f"  leakage at typ: Liberty {leakage[name]:.3f} nW, ngspice {typ_power:.3f} nW")
        lines.append("")

    # ------------------------------------------------------------------
    # Intrinsic cell capacitance
    # ------------------------------------------------------------------
    if args.netlist:
        _, _, volts, celsius = CORNERS[0]
        lines += [rule, "Intrinsic cell capacitance", rule, ""]
        lines.append(f"Netlist: {args.netlist.resolve()}, typ corner ({CORNERS[0][1]}, {volts:g} V, {celsius} C).")
        lines.append("Each master is simulated once with every input tied to VSS (C0) and once with every input "
                     "tied to VDD (C1), clock pins (CLK) low in both.")
        lines.append("Outputs are left open. The per-cell value is the average (C0 + C1) / 2 at 10 MHz.")
        lines.append("")
        lines.append(f"  {'master':<24s} {'count':>6s} {'C0 fF':>8s} {'C1 fF':>8s} {'Cavg fF':>8s} "
                     f"{'Cavg 100MHz':>11s} {'total pF':>9s}")
        total, total_high, cells = 0.0, 0.0, 0
        for master in sorted(masters, key=lambda name: -counts[name]):
            printed, curves = results[master]
            for state, supply in ((0, "i(vdd0)"), (1, "i(vdd1)")):
                need(printed, supply, master)
                stuck = sorted(node for node, value in printed.items()
                               if node.startswith(f"x{state}.") and "#" not in node
                               and MIDRAIL[0] * volts < value < MIDRAIL[1] * volts)
                if stuck:
                    warnings.append(f"{master} inputs at {state}: mid-rail nodes {', '.join(stuck)}")
                if abs(flatness(curves[state])) > FLAT_LIMIT:
                    warnings.append(f"{master} inputs at {state}: C changes "
                                    f"{flatness(curves[state]) * 100:+.1f}% from 10 to 100 MHz")
            low = [curve[REPORTED[0]] * 1e15 for curve in curves]
            high = [curve[REPORTED[1]] * 1e15 for curve in curves]
            average = sum(low) / 2
            count = counts[master]
            total += average * count / 1e3
            total_high += sum(high) / 2 * count / 1e3
            cells += count
            lines.append(f"  {master:<24s} {count:6d} {low[0]:8.3f} {low[1]:8.3f} {average:8.3f} "
                         f"{sum(high) / 2:11.3f} {average * count / 1e3:9.3f}")
        lines.append(f"  {'total':<24s} {cells:6d} {'':8s} {'':8s} {'':8s} {'':11s} {total:9.1f}")
        lines.append(f"  Total at 100 MHz: {total_high:.1f} pF.")
        lines.append("")
        lines.append("Left out of the sum:")
        if left_out:
            for master, group in left_out.items():
                lines.append(f"  {master:<36s} {group:<8s} {counts[master]:6d}")
        else:
            lines.append("  none")
        lines.append("")
        summary.append(f"intrinsic: {total:.1f} pF over {cells} cells")

    # ------------------------------------------------------------------
    # Warnings and summary
    # ------------------------------------------------------------------
    lines += [rule, "Warnings", rule, ""]
    lines += [f"  {warning}" for warning in warnings] or ["  none"]
    lines += ["", f"Run time {time.time() - started:.0f} s, {len(jobs)} ngspice decks in {deck_dir}.", ""]
    lines += summary

    report_path.parent.mkdir(parents=True, exist_ok=True)
    report_path.write_text("\n".join(lines) + "\n")
    for warning in warnings:
        print(f"decap_cap: warning: {warning}", file=sys.stderr)
    print("\n".join(summary))
    print(f"report: {report_path}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"decap_cap: error: {error}", file=sys.stderr)
        sys.exit(1)
