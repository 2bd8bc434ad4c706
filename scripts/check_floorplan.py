#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py : placed layout against floorplan and scan targets
# ------------------------------------------------------------------------------
"""Reads a placed DEF and the flow's settings and prints one line for each
target, then FAIL or PASS. Exit status 1 on any failure, and 2 when an input
cannot be read."""

import argparse
import fnmatch
import os
import re
import sys

MACRO_CLASSES = ("BLOCK",)
BUFFER_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate)")
ROW_TOLERANCE = 1e-3
CHAIN_COUNT = 12
CHAIN_LIMIT = 700


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_settings(path):
    """Plain 'set name value' and 'set name {list}' lines of a Tcl file."""
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        name, value = match.groups()
        if value.startswith("{"):
            settings[name] = value.strip("{}").split()
        else:
            try:
                settings[name] = float(value)
            except ValueError:
                settings[name] = value
    return settings


def read_lef(paths):
    """Macros' class, size and pins (direction, use, rectangles)."""
    cells = {}
    for path in paths:
        cell = pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = {"class": "", "size": (0.0, 0.0), "pins": {}}
                cells[words[1]] = cell
            elif cell is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cell["class"] = words[1]
            elif words[0] == "SIZE":
                cell["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "rects": []}
                cell["pins"][words[1]] = pin
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in cell["pins"]:
                pin = None
            elif words[0] == "OBS":
                pin = None
                layer = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                pin["rects"].append((layer, x0, y0, x1, y1))
    return cells


def statements(section):
    """Splits a DEF section into its '- ... ;' statements."""
    text = " ".join(section)
    for part in re.split(r"(?:^|\s);(?=\s|$)", text):
        part = part.strip()
        if part.startswith("-"):
            yield part[1:].split()


def read_def(path):
    lines = open(path).read().splitlines()
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {},
              "nets": {}, "blockages": [], "special_layers": set(), "wire_layers": set()}
    section = None
    body = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append((float(words[3]), float(words[4]), words[5],
                                       int(words[7]), float(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = words[0]
                body = []
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(design, section, body)
            section = None
        else:
            body.append(line)
    return design


def parse_section(design, section, body):
    if section == "COMPONENTS":
        for words in statements(body):
            name, master = words[0], words[1]
            status = place = orient = halo = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    status = word
                    place = (float(words[index + 2]), float(words[index + 3]))
                    orient = words[index + 5]
                elif word == "HALO":
                    halo = [float(value) for value in words[index + 1:index + 5] if re.match(r"^\d", value)]
            design["components"][name] = {"master": master, "status": status, "place": place, "orient": orient,
                                          "halo": halo}
    elif section == "PINS":
        for words in statements(body):
            name = words[0]
            pin = {"layers": [], "place": None, "use": "SIGNAL", "direction": ""}
            for index, word in enumerate(words):
                if word == "LAYER":
                    pin["layers"].append(words[index + 1])
                elif word in ("PLACED", "FIXED"):
                    pin["place"] = (float(words[index + 2]), float(words[index + 3]))
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
            design["pins"][name] = pin
    elif section == "NETS":
        for words in statements(body):
            name = words[0]
            members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[1:]))
            design["nets"][name] = [(inst, pin) for inst, pin in members if not re.match(r"^-?\d", inst)]
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                    design["wire_layers"].add(words[index + 1])
    elif section == "SPECIALNETS":
        for words in statements(body):
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "SHIELD") and index + 1 < len(words):
                    design["special_layers"].add(words[index + 1])
    elif section == "BLOCKAGES":
        for words in statements(body):
            numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", " ".join(words))]
            design["blockages"].append({"kind": words[0], "soft": "SOFT" in words, "rect": numbers[-4:]})


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def oriented_box(place, size, orient):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (place[0], place[1], place[0] + width, place[1] + height)


def pin_side(rects, size, orient):
    """Edge of the placed macro that a pin's shapes touch: N, S, E or W."""
    width, height = size
    x0 = min(rect[1] for rect in rects)
    y0 = min(rect[2] for rect in rects)
    x1 = max(rect[3] for rect in rects)
    y1 = max(rect[4] for rect in rects)
    sides = []
    if y0 <= 0.5:
        sides.append("S")
    if y1 >= height - 0.5:
        sides.append("N")
    if x0 <= 0.5:
        sides.append("W")
    if x1 >= width - 0.5:
        sides.append("E")
    flip = {"N": {}, "FS": {"N": "S", "S": "N"}, "S": {"N": "S", "S": "N", "E": "W", "W": "E"},
            "FN": {"E": "W", "W": "E"}}.get(orient, {})
    return [flip.get(side, side) for side in sides]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Checks:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def report(self, name, passed, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failed += 1


def check(design, cells, settings, checks):
    units = design["units"]
    die = [value / units for value in design["die"]]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    rows = design["rows"]
    if not rows:
        raise ValueError("the DEF has no rows")
    row_height = settings["row_height"]
    site_width = settings["site_width"]
    core = [min(row[0] for row in rows) / units, min(row[1] for row in rows) / units,
            max(row[0] / units + row[3] * row[4] / units for row in rows),
            max(row[1] for row in rows) / units + row_height]

    # Outline
    aspect = die_width / die_height
    checks.report("outline aspect", abs(aspect - settings["die_aspect"]) <= 0.02 * settings["die_aspect"],
                  f"die {die_width:.2f} x {die_height:.2f} um, width/height {aspect:.3f}, "
                  f"target {settings['die_aspect']:.1f}")
    margin = settings["core_margin"]
    margins = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
    margin_ok = all(margin - ROW_TOLERANCE <= value <= margin + row_height + ROW_TOLERANCE for value in margins)
    checks.report("core margin", margin_ok,
                  "west/south/east/north " + " ".join(f"{value:.2f}" for value in margins) +
                  f" um, target {margin:.0f} um rounded up to the site and row grid")

    # Macros
    macros = {}
    cell_area = 0.0
    for name, component in design["components"].items():
        master = cells.get(component["master"])
        if master is None:
            raise ValueError(f"no LEF for {component['master']}")
        if component["place"] is None:
            checks.report("placed", False, f"{name} has no place")
            continue
        box = oriented_box((component["place"][0] / units, component["place"][1] / units),
                           master["size"], component["orient"])
        if master["class"] in MACRO_CLASSES:
            macros[name] = {"master": component["master"], "box": box, "orient": component["orient"],
                            "status": component["status"], "halo": component["halo"]}
        elif not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            cell_area += master["size"][0] * master["size"][1]
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in macros.values())
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Utilization
    utilization = (cell_area + macro_area) / core_area
    target = settings["start_utilization"]
    checks.report("utilization", abs(utilization - target) <= 0.07,
                  f"{100 * utilization:.1f}% of the core (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2),"
                  f" target {100 * target:.0f}% +/- 7 points")
    sized_area = (settings["cell_area_estimate"] + macro_area) / target
    checks.report("outline sizing", abs(core_area - sized_area) <= 0.02 * sized_area,
                  f"core {core_area:.0f} um2 against {sized_area:.0f} um2 from the cell estimate at "
                  f"{100 * target:.0f}%")

    expected = {"RM_IHPSG13_1P_512x32_c2_bm_bist": 4, "RM_IHPSG13_1P_512x64_c2_bm_bist": 1,
                "RM_IHPSG13_1P_64x64_c2_bm_bist": 1}
    counts = {master: sum(1 for m in macros.values() if m["master"] == master) for master in expected}
    checks.report("macro count", counts == expected, ", ".join(f"{k} {v}" for k, v in counts.items()))

    inside = all(core[0] - 1e-3 <= m["box"][0] and m["box"][2] <= core[2] + 1e-3 and
                 core[1] - 1e-3 <= m["box"][1] and m["box"][3] <= core[3] + 1e-3 for m in macros.values())
    fixed = all(m["status"] in ("FIXED", "COVER") for m in macros.values())
    names = sorted(macros)
    overlap = [f"{a}/{b}" for i, a in enumerate(names) for b in names[i + 1:]
               if overlaps(macros[a]["box"], macros[b]["box"])]
    checks.report("macro legality", inside and fixed and not overlap,
                  f"inside core {inside}, fixed {fixed}, overlaps {len(overlap)}")

    band = []
    for name, macro in sorted(macros.items()):
        box = macro["box"]
        if abs(box[3] - core[3]) <= row_height:
            row, want_orient, want_side = "north", "N", "S"
        elif abs(box[1] - core[1]) <= row_height:
            row, want_orient, want_side = "south", "FS", "N"
        else:
            row, want_orient, want_side = "none", "-", "-"
        macro["row"] = row
        lef = cells[macro["master"]]
        sides = set()
        for pin in lef["pins"].values():
            if pin["use"] in ("POWER", "GROUND") or not pin["rects"]:
                continue
            sides.update(pin_side(pin["rects"], lef["size"], macro["orient"]))
        band.append(f"{name} {row} {macro['orient']} pins {''.join(sorted(sides))}")
        checks.report("macro orientation", row != "none" and macro["orient"] == want_orient and sides == {want_side},
                      f"{name}: {row} row, {macro['orient']} (want {want_orient}), signal pins on the "
                      f"{''.join(sorted(sides))} edge (want {want_side}, facing the band)")

    # Groups and corridor
    banks = [m for m in macros.values() if m["master"] == "RM_IHPSG13_1P_512x32_c2_bm_bist"]
    taps = [m for m in macros.values() if m["master"] == "RM_IHPSG13_1P_512x64_c2_bm_bist"]
    slots = [m for m in macros.values() if m["master"] == "RM_IHPSG13_1P_64x64_c2_bm_bist"]
    west_x1 = max((m["box"][2] for m in banks), default=core[0])
    east_x0 = min((m["box"][0] for m in taps + slots), default=core[2])
    groups_ok = (sum(1 for m in banks if m["row"] == "north") == 2 and sum(1 for m in banks if m["row"] == "south") == 2
                 and all(m["row"] == "north" and abs(m["box"][2] - core[2]) <= 2 * site_width for m in taps)
                 and all(m["row"] == "south" and abs(m["box"][2] - core[2]) <= 2 * site_width for m in slots)
                 and all(m["box"][0] - core[0] < 0.5 * (core[2] - core[0]) for m in banks))
    checks.report("macro groups", groups_ok,
                  "reference banks two a row at the west end, tap store north-east, slot store south-east")
    corridor = east_x0 - west_x1
    corridor_free = not any(m["box"][0] < east_x0 and m["box"][2] > west_x1 for m in macros.values())
    checks.report("corridor", corridor >= settings["corridor_min"] and corridor_free,
                  f"{corridor:.2f} um free of macros from x {west_x1:.2f} to {east_x0:.2f}, "
                  f"at least {settings['corridor_min']:.0f} um")

    # Channels and keep-outs
    halo = settings["macro_halo"]
    channel_faults = []
    for row in ("north", "south"):
        in_row = sorted((m for m in macros.values() if m["row"] == row), key=lambda m: m["box"][0])
        for left, right in zip(in_row, in_row[1:]):
            gap = right["box"][0] - left["box"][2]
            if gap < settings["corridor_min"]:
                soft = any(b["kind"] == "PLACEMENT" and b["soft"] and
                           b["rect"][0] / units <= left["box"][2] + 1e-3 and
                           b["rect"][2] / units >= right["box"][0] - 1e-3 for b in design["blockages"])
                if gap < settings["macro_channel"] - 1e-3 or not soft:
                    channel_faults.append(f"{gap:.2f} um in the {row} row, soft blockage {soft}")
    checks.report("macro channels", not channel_faults,
                  "; ".join(channel_faults) or f"every channel at least {settings['macro_channel']:.0f} um "
                                                  "with a soft blockage over it and its mouth")

    intruders = []
    for name, component in design["components"].items():
        master = cells[component["master"]]
        if master["class"] in MACRO_CLASSES or component["place"] is None:
            continue
        box = oriented_box((component["place"][0] / units, component["place"][1] / units),
                           master["size"], component["orient"])
        for macro in macros.values():
            keepout = (macro["box"][0] - halo + 1e-3, macro["box"][1] - halo + 1e-3,
                       macro["box"][2] + halo - 1e-3, macro["box"][3] + halo - 1e-3)
            if overlaps(box, keepout):
                intruders.append(name)
                break
    short = [name for name, macro in macros.items()
             if not macro["halo"] or len(macro["halo"]) != 4 or min(macro["halo"]) / units < halo - 1e-3]
    checks.report("macro halos", not intruders and not short,
                  f"{len(short)} macros without a halo of {halo:.0f} um; " +
                  f"{len(intruders)} cells within {halo:.0f} um of a macro" +
                  (f" ({', '.join(intruders[:5])})" if intruders else ""))

    check_pins(design, die, west_x1, east_x0, settings, checks)
    check_layers(design, settings, checks)
    check_chains(design, cells, settings, checks)
    return band


def check_pins(design, die, west_x1, east_x0, settings, checks):
    units = design["units"]
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signal.items() if pin["place"] is None]
    checks.report("pins placed", not unplaced, f"{len(signal) - len(unplaced)} of {len(signal)} signal pins")

    def side_of(pin):
        x, y = pin["place"][0] / units, pin["place"][1] / units
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    def wanted(name):
        if name.startswith("n_"):
            return "north", settings["pin_layer_ns"]
        if name.startswith("s_"):
            return "south", settings["pin_layer_ns"]
        if name.startswith("w_") or name in ("core_clk", "core_rst_n"):
            return "west", settings["pin_layer_ew"]
        return "east", settings["pin_layer_ew"]

    wrong = []
    for name, pin in signal.items():
        if pin["place"] is None:
            continue
        side, layer = wanted(name)
        if side_of(pin) != side or pin["layers"] != [layer]:
            wrong.append(f"{name} on {side_of(pin)} {','.join(pin['layers'])}")
    checks.report("pin sides and layers", not wrong,
                  f"{len(wrong)} misplaced" + (f": {'; '.join(wrong[:5])}" if wrong else
                                               ": n_/s_ Metal4, west and east Metal3"))

    mismatched = []
    outside = []
    north = {name: pin for name, pin in signal.items() if name.startswith("n_") and pin["place"]}
    for name, pin in north.items():
        twin = signal.get("s_" + name[2:])
        if twin is None or twin["place"] is None or twin["place"][0] != pin["place"][0] or twin["layers"] != pin["layers"]:
            mismatched.append(name)
        x = pin["place"][0] / units
        if not west_x1 <= x <= east_x0:
            outside.append(name)
    south_only = [name for name in signal if name.startswith("s_") and "n_" + name[2:] not in signal]
    checks.report("north/south offsets", north and not mismatched and not south_only,
                  f"{len(north)} pairs, {len(mismatched) + len(south_only)} without a twin at the same x and layer")
    checks.report("north/south corridor", north and not outside,
                  f"{len(outside)} of {len(north)} north pins outside the corridor")

    middle = (die[1] + die[3]) / 2
    far = [name for name in ("core_clk", "core_rst_n", "ctrl_clk", "ctrl_rst_n")
           if name in signal and signal[name]["place"] and
           abs(signal[name]["place"][1] / units - middle) > 0.05 * (die[3] - die[1])]
    checks.report("clock pins", not far, "clocks and resets within 5% of mid-height" +
                  (f", not {', '.join(far)}" if far else ""))


def check_layers(design, settings, checks):
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    low = order.index(settings["signal_layer_min"])
    high = order.index(settings["signal_layer_max"])
    checks.report("signal layers", (low, high) == (1, 4),
                  f"flow routes signals on {settings['signal_layer_min']} to {settings['signal_layer_max']}")
    wires = sorted(layer for layer in design["wire_layers"] if layer in order and not low <= order.index(layer) <= high)
    pins = sorted({layer for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND")
                   for layer in pin["layers"] if not low <= order.index(layer) <= high})
    checks.report("signal wiring", not wires and not pins,
                  f"wires outside the range: {wires or 'none'}, pins outside: {pins or 'none'}")
    supply_pins = {layer for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")
                   for layer in pin["layers"]}
    checks.report("supply layers", "TopMetal2" not in design["special_layers"] and supply_pins == {"TopMetal1"},
                  f"grid on {', '.join(sorted(design['special_layers']))}; supply pins on "
                  f"{', '.join(sorted(supply_pins)) or 'none'}; TopMetal2 left empty")


def check_chains(design, cells, settings, checks):
    """Traces each scan_in port through scan-in pins and flop outputs to its scan_out port."""
    components = design["components"]
    loads = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            net_of[(inst, pin)] = net

    def output_net(inst):
        master = cells[components[inst]["master"]]
        if (inst, "Q") in net_of:
            return net_of[(inst, "Q")]
        for pin_name, pin in master["pins"].items():
            if pin["direction"] == "OUTPUT" and (inst, pin_name) in net_of:
                return net_of[(inst, pin_name)]
        return None

    chains = []
    ports = sorted((name for name in design["pins"] if re.match(r"scan_in\[\d+\]$", name)),
                   key=lambda name: int(re.search(r"\d+", name).group()))
    if not ports:
        checks.report("scan chains", False, "no scan_in ports")
        return
    def reach(net):
        """Loads of a net and of the buffer trees behind it."""
        found = []
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst != "PIN" and BUFFER_CELL.match(components[inst]["master"]) and pin == "A":
                    following = output_net(inst)
                    if following:
                        frontier.append(following)
                else:
                    found.append((inst, pin))
        return found

    for port in ports:
        index = re.search(r"\d+", port).group()
        net = net_of.get(("PIN", port))
        flops = []
        end = None
        while net is not None and len(flops) <= len(components):
            members = reach(net)
            if ("PIN", f"scan_out[{index}]") in members:
                end = f"scan_out[{index}]"
            following = [inst for inst, pin in members if pin == "SCD" and inst != "PIN"]
            if not following or end:
                break
            flops.append(following[0])
            net = output_net(following[0])
        chains.append((port, flops, end))

    built = [chain for chain in chains if chain[1]]
    if not built:
        checks.report("scan chains", False, "no flop is on a chain: scan is not inserted")
        return
    lengths = [len(flops) for _, flops, _ in chains]
    open_chains = [port for port, flops, end in chains if end is None]
    long_chains = [port for port, flops, _ in chains if len(flops) > CHAIN_LIMIT]
    bad_ends = [port for port, flops, _ in chains
                if flops and fnmatch.fnmatchcase(flops[-1].replace("\\", ""), settings["sync_first_stage"])]
    checks.report("scan chains", len(chains) == CHAIN_COUNT and not open_chains and not long_chains,
                  f"{len(chains)} chains of {', '.join(map(str, lengths))} flops; "
                  f"open {open_chains or 'none'}; over {CHAIN_LIMIT} {long_chains or 'none'}")
    checks.report("scan chain ends", not bad_ends,
                  f"chains ending on a synchronizer's first stage: {bad_ends or 'none'}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
        lefs = args.lef or [os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + [
            os.path.join(kit, "sg13g2_sram", "lef", master + ".lef") for master in settings["macro_masters"]]
        cells = read_lef(lefs)
        design = read_def(args.def_file)
        if design["die"] is None:
            raise ValueError("the DEF has no DIEAREA")
        checks = Checks()
        check(design, cells, settings, checks)
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  check could not run: {error!r}")
        return 2

    text = "\n".join(checks.lines) + f"\n{len(checks.lines) - checks.failed} passed, {checks.failed} failed\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
