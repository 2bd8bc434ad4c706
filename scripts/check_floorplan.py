#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py : placed layout against floorplan and scan targets
# ------------------------------------------------------------------------------
"""Reads a placed DEF, or a routed one, and the flow's settings and prints one
line for each target, then FAIL or PASS, and the spares in use. Exit status 1
on any failure, and 2 when an input cannot be read."""

import argparse
import fnmatch
import math
import os
import re
import sys

MACRO_CLASSES = ("BLOCK",)
BUFFER_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate)")
REGISTER_CELL = re.compile(r"^sg13g2_s?df")
CLOCK_GATE_CELL = re.compile(r"^sg13g2_s?lgcp")
FILLER_CELL = re.compile(r"^sg13g2_(fill|decap|antenna)")
FILLER_CLASSES = ("SPACER", "ANTENNACELL")
ROW_TOLERANCE = 1e-3
CHAIN_COUNT = 12
CHAIN_LIMIT = 700
SPARE_SHARE = (0.005, 0.02)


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
                cell = {"class": "", "subclass": "", "size": (0.0, 0.0), "pins": {}}
                cells[words[1]] = cell
            elif cell is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cell["class"] = words[1]
                cell["subclass"] = words[2] if len(words) > 3 else ""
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
              "nets": {}, "net_of": {}, "blockages": [], "special_layers": set(), "wire_layers": set()}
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

            # Routed points such as ( * 657300 ) match the pin pattern too
            members = [(inst, pin) for inst, pin in members if not re.match(r"^(-?\d|\*$)", inst)]
            design["nets"][name] = members
            for member in members:
                design["net_of"][member] = name
            design["wire_layers"].update(wiring_layers(words))
    elif section == "SPECIALNETS":
        for words in statements(body):
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "SHIELD") and index + 1 < len(words):
                    design["special_layers"].add(words[index + 1])
    elif section == "BLOCKAGES":
        for words in statements(body):
            numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", " ".join(words))]
            design["blockages"].append({"kind": words[0], "soft": "SOFT" in words, "rect": numbers[-4:]})


def wiring_layers(words):
    """Layers on which a net's routing has a wire segment or a patch."""
    layers = set()
    layer = None
    points = 0
    patch = False

    # A routing entry of one point and a via is the via alone. On Metal1 that
    # is the router's access to a cell pin, not a wire on the layer.
    def close():
        if layer is not None and (points > 1 or patch):
            layers.add(layer)

    for index, word in enumerate(words):
        if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
            close()
            layer, points, patch = words[index + 1], 0, False
        elif word == "+":
            close()
            layer = None
        elif layer is not None and word == "(":
            points += 1
        elif layer is not None and word == "RECT":
            patch = True
    close()
    return layers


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
        self.notes = []
        self.failed = 0

    def report(self, name, passed, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failed += 1

    def note(self, text):
        self.notes.append(text)


def check(design, cells, settings, chains, checks):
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
    check_chains(chains, settings, checks)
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


def output_net(design, cells, inst):
    """Net on a cell's Q, else on its first connected output."""
    net_of = design["net_of"]
    if (inst, "Q") in net_of:
        return net_of[(inst, "Q")]
    master = cells[design["components"][inst]["master"]]
    for pin_name, pin in master["pins"].items():
        if pin["direction"] == "OUTPUT" and (inst, pin_name) in net_of:
            return net_of[(inst, pin_name)]
    return None


def tree_loads(design, cells, net):
    """Pins of a net and of the buffer trees behind it."""
    components = design["components"]
    found = []
    frontier = [net]
    seen = set()
    while frontier:
        current = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in design["nets"].get(current, []):
            if inst != "PIN" and BUFFER_CELL.match(components[inst]["master"]) and pin == "A":
                following = output_net(design, cells, inst)
                if following:
                    frontier.append(following)
            else:
                found.append((inst, pin))
    return found


def trace_chains(design, cells, is_spare):
    """Each scan_in port through scan-in pins and flop outputs to its scan_out port."""
    ports = sorted((name for name in design["pins"] if re.match(r"scan_in\[\d+\]$", name)),
                   key=lambda name: int(re.search(r"\d+", name).group()))
    chains = []
    for port in ports:
        index = re.search(r"\d+", port).group()
        net = design["net_of"].get(("PIN", port))
        flops = []
        spares = []
        end = None
        while net is not None and len(flops) <= len(design["components"]):
            members = tree_loads(design, cells, net)
            if ("PIN", f"scan_out[{index}]") in members:
                end = f"scan_out[{index}]"
            scan_loads = [inst for inst, pin in members if pin == "SCD" and inst != "PIN"]

            # Free spare flops are left out of the chains on purpose. One met
            # on a chain is not followed, and is kept for the spare check. A
            # spare in use is not one of them and is followed as any flop.
            spares += [inst for inst in scan_loads if is_spare(inst)]
            following = [inst for inst in scan_loads if not is_spare(inst)]
            if not following or end:
                break
            flops.append(following[0])
            net = output_net(design, cells, following[0])
        chains.append((port, flops, end, spares))
    return chains


def check_chains(chains, settings, checks):
    if not chains:
        checks.report("scan chains", False, "no scan_in ports")
        return
    built = [chain for chain in chains if chain[1]]
    if not built:
        checks.report("scan chains", False, "no flop is on a chain: scan is not inserted")
        return
    lengths = [len(flops) for _, flops, _, _ in chains]
    open_chains = [port for port, flops, end, _ in chains if end is None]
    long_chains = [port for port, flops, _, _ in chains if len(flops) > CHAIN_LIMIT]
    bad_ends = [port for port, flops, _, _ in chains
                if flops and fnmatch.fnmatchcase(flops[-1].replace("\\", ""), settings["sync_first_stage"])]
    checks.report("scan chains", len(chains) == CHAIN_COUNT and not open_chains and not long_chains,
                  f"{len(chains)} chains of {', '.join(map(str, lengths))} flops; "
                  f"open {open_chains or 'none'}; over {CHAIN_LIMIT} {long_chains or 'none'}")
    checks.report("scan chain ends", not bad_ends,
                  f"chains ending on a synchronizer's first stage: {bad_ends or 'none'}")


# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

SPARE_SETTINGS = ("spare_prefix", "spare_mix", "spare_tie_low", "spare_tie_high", "spare_tie_fanout",
                  "spare_reach", "spare_dense_units")
SPARE_TARGETS = ("spare count", "spare ties", "spare scan and clock", "spare reach")


def spare_settings(settings, cells):
    missing = [name for name in SPARE_SETTINGS if name not in settings]
    if missing:
        raise ValueError(f"the settings lack {', '.join(missing)}")
    words = settings["spare_mix"]
    if (not isinstance(words, list) or not words or len(words) % 2
            or not all(re.fullmatch(r"\d+", count) for count in words[1::2])):
        raise ValueError(f"spare_mix is not a list of masters and counts: {words}")
    mix = {master: int(count) for master, count in zip(words[::2], words[1::2])}
    if len(mix) != len(words) // 2:
        raise ValueError(f"spare_mix names a master twice: {words}")
    fanout = settings["spare_tie_fanout"]
    if not isinstance(fanout, float) or fanout < 1 or fanout != int(fanout):
        raise ValueError(f"spare_tie_fanout is not a whole number: {fanout}")
    if not isinstance(settings["spare_reach"], float):
        raise ValueError(f"spare_reach is not a number: {settings['spare_reach']}")
    for master in [*mix, settings["spare_tie_low"], settings["spare_tie_high"]]:
        if master not in cells:
            raise ValueError(f"no LEF for the spare master {master}")
    units = settings["spare_dense_units"]
    prefix = settings["spare_prefix"]
    return {"prefix": prefix, "pattern": re.compile(rf"^{re.escape(prefix)}_i(\d+)_(\S+)$"), "mix": mix,
            "tie_low": settings["spare_tie_low"], "tie_high": settings["spare_tie_high"], "fanout": int(fanout),
            "reach": settings["spare_reach"], "dense_units": units if isinstance(units, list) else [units]}


def signal_pins(cell, direction):
    return [name for name, pin in cell["pins"].items()
            if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]


def sample(items, count=3):
    if not items:
        return ""
    return " (" + ", ".join(items[:count]) + (", ..." if len(items) > count else "") + ")"


def short_name(master):
    return master[len("sg13g2_"):] if master.startswith("sg13g2_") else master


def spare_islands(design, cells, spare):
    """Cells of each island, the island of each cell, the tie cells, and the
    island of each tie net, by the cell that drives it or by its name."""
    components = design["components"]
    net_of = design["net_of"]
    islands = {}
    for name in components:
        match = spare["pattern"].match(name)
        if match:
            islands.setdefault(f"{spare['prefix']}_i{match.group(1)}", []).append(name)
    island_of = {name: island for island, names in islands.items() for name in names}
    ties = {name for name in island_of if components[name]["master"] in (spare["tie_low"], spare["tie_high"])}
    tie_nets = {}
    named = re.compile(rf"^({re.escape(spare['prefix'])}_i\d+)_(lo|hi)_\d+$")
    for net in design["nets"]:
        match = named.match(net)
        if match:
            tie_nets[net] = match.group(1)
    for tie in ties:
        for pin in signal_pins(cells[components[tie]["master"]], "OUTPUT"):
            if (tie, pin) in net_of:
                tie_nets[net_of[(tie, pin)]] = island_of[tie]
    return islands, island_of, ties, tie_nets


def used_spares(design, cells, spare):
    """Spare gates and flops taken into the logic: an input off the tie nets of
    their own island (for a flop, its clock), and an output that drives a load."""
    components = design["components"]
    nets = design["nets"]
    net_of = design["net_of"]
    _, island_of, ties, tie_nets = spare_islands(design, cells, spare)

    # Antenna diodes are no load
    def is_load(inst, driver):
        if inst == "PIN":
            return True
        return inst != driver and cells[components[inst]["master"]]["subclass"] != "ANTENNACELL"

    used = set()
    for name, island in island_of.items():
        if name in ties:
            continue
        master = components[name]["master"]
        inputs = ["CLK"] if REGISTER_CELL.match(master) else signal_pins(cells[master], "INPUT")
        off_tie = any(tie_nets.get(net_of.get((name, pin))) != island for pin in inputs)
        loaded = any(is_load(inst, name) for output in signal_pins(cells[master], "OUTPUT")
                     if (name, output) in net_of for inst, _ in nets[net_of[(name, output)]])
        if off_tie and loaded:
            used.add(name)
    return used


def check_spares(design, cells, spare, chains, used, checks):
    components = design["components"]
    nets = design["nets"]
    net_of = design["net_of"]

    def master_of(inst):
        return components[inst]["master"]

    def is_filler(inst):
        cell = cells[master_of(inst)]
        return cell["subclass"] in FILLER_CLASSES or bool(FILLER_CELL.match(master_of(inst)))

    def is_spare(inst):
        return inst != "PIN" and bool(spare["pattern"].match(inst))

    def is_antenna(inst):
        return cells[master_of(inst)]["subclass"] == "ANTENNACELL"

    # Islands
    islands, island_of, ties, tie_island = spare_islands(design, cells, spare)
    if not islands:
        for target in SPARE_TARGETS:
            checks.report(target, False, f"no spare cells: no instance is named {spare['prefix']}_iNN_*")
        return
    gates = sorted(name for name in island_of if name not in ties and name not in used)
    flops = [name for name in gates if REGISTER_CELL.match(master_of(name))]
    standard = [name for name, component in components.items()
                if not is_spare(name) and cells[component["master"]]["class"] not in MACRO_CLASSES
                and not is_filler(name)]

    # Spares in use are counted with their island, as placed, and every other
    # target judges the free ones.
    check_spare_count(islands, standard, spare, cells, master_of, checks)

    # Tie nets, by the cell that drives them or by their name
    tie_nets = {}
    for tie in ties:
        for pin in signal_pins(cells[master_of(tie)], "OUTPUT"):
            if (tie, pin) in net_of:
                tie_nets[net_of[(tie, pin)]] = tie
    spare_nets = set(tie_island)

    def is_driver(inst, pin):
        if inst == "PIN":
            return design["pins"].get(pin, {}).get("direction") == "INPUT"
        return cells[master_of(inst)]["pins"].get(pin, {}).get("direction") == "OUTPUT"

    # Gate and flop pins
    inputs = 0
    open_inputs = []
    untied = []
    loaded = []
    for gate in gates:
        cell = cells[master_of(gate)]
        for pin in signal_pins(cell, "INPUT"):
            inputs += 1
            net = net_of.get((gate, pin))
            if net is None:
                open_inputs.append(f"{gate} {pin}")
                continue
            drivers = [inst for inst, name in nets[net] if is_driver(inst, name)]
            want = spare["tie_high"] if pin == "RESET_B" else spare["tie_low"]
            if (len(drivers) != 1 or drivers[0] not in ties or island_of[drivers[0]] != island_of[gate]
                    or master_of(drivers[0]) != want):
                untied.append(f"{gate} {pin} on {net}")
        for pin in signal_pins(cell, "OUTPUT"):
            net = net_of.get((gate, pin))
            if net is not None and len(nets[net]) > 1:
                loaded.append(f"{gate} {pin} on {net}")

    # Antenna diodes that the router adds to a tie net are let pass, because
    # they load no logic and go with the net when a spare is taken into use.
    crowded = []
    foreign = []
    for net in sorted(spare_nets):
        loads = [(inst, pin) for inst, pin in nets[net] if not is_driver(inst, pin)]
        if len(loads) > spare["fanout"]:
            crowded.append(f"{net} {len(loads)}")
        strangers = [f"{inst} {pin}" for inst, pin in nets[net]
                     if not is_spare(inst) and (inst == "PIN" or cells[master_of(inst)]["subclass"] != "ANTENNACELL")]
        if strangers:
            foreign.append(f"{net}: {', '.join(strangers[:2])}")
    checks.report("spare ties", not (open_inputs or untied or loaded or crowded or foreign),
                  f"{inputs} inputs, {len(open_inputs)} open{sample(open_inputs)}, "
                  f"{len(untied)} not on a tie of their own island{sample(untied)}; "
                  f"{len(spare_nets)} tie nets, {len(crowded)} over {spare['fanout']} loads{sample(crowded)}, "
                  f"{len(foreign)} with other pins{sample(foreign)}; {len(loaded)} outputs loaded{sample(loaded)}")

    # Scan and clock
    def clock_sink(inst, pin):
        if inst == "PIN" or is_spare(inst):
            return False
        master = master_of(inst)
        return bool(REGISTER_CELL.match(master) and pin == "CLK" or CLOCK_GATE_CELL.match(master))

    chained = sorted({inst for _, _, _, met in chains for inst in met})
    clocked = []
    open_clocks = []
    off_tie = []
    shared = []
    for flop in flops:
        for pin in ("SCD", "SCE", "D", "Q"):
            net = net_of.get((flop, pin))
            if net is not None and any(not is_spare(inst) for inst, _ in nets[net]):
                shared.append(f"{flop} {pin} on {net}")
        net = net_of.get((flop, "CLK"))
        if net is None:
            open_clocks.append(flop)
        elif any(clock_sink(inst, pin) for inst, pin in tree_loads(design, cells, net)):
            clocked.append(f"{flop} on {net}")
        elif net not in tie_nets or island_of[tie_nets[net]] != island_of[flop]:
            off_tie.append(f"{flop} on {net}")
    checks.report("spare scan and clock",
                  flops and chains and not (clocked or open_clocks or off_tie or chained or shared),
                  f"{len(clocked)} on a clock net{sample(clocked)}, {len(open_clocks)} with an open clock"
                  f"{sample(open_clocks)}, {len(off_tie)} clocked off their own tie{sample(off_tie)}; "
                  f"{len(chained)} met on a scan chain{sample(chained)}, {len(shared)} scan or data pins "
                  f"shared with logic{sample(shared)}; {len(flops)} spare flops, {len(chains)} chains traced")

    check_spare_reach(design, cells, islands, flops, standard, spare, checks)

    # Spares in use and tie nets left without a load, reported without a limit
    in_use = sorted(used, key=lambda name: (island_of[name], name))
    checks.note(f"spares in use: {len(in_use)}, {len(gates)} free")
    for name in in_use:
        checks.note(f"  {name:<28} island {island_of[name][len(spare['prefix']) + 2:]:<4} {master_of(name)}")
    unloaded = sorted(net for net in spare_nets
                      if not any(not is_driver(inst, pin) and (inst == "PIN" or not is_antenna(inst))
                                 for inst, pin in nets[net]))
    checks.note(f"tie nets with no load: {len(unloaded)}{sample(unloaded, 10)}")


def check_spare_count(islands, standard, spare, cells, master_of, checks):
    low_inputs = sum(count * sum(1 for pin in signal_pins(cells[master], "INPUT") if pin != "RESET_B")
                     for master, count in spare["mix"].items())
    want = dict(spare["mix"])
    want[spare["tie_low"]] = want.get(spare["tie_low"], 0) + math.ceil(low_inputs / spare["fanout"])
    want[spare["tie_high"]] = want.get(spare["tie_high"], 0) + 1

    totals = {master: 0 for master in want}
    off_mix = []
    misnamed = []
    for island, names in sorted(islands.items()):
        held = {}
        for name in names:
            master = master_of(name)
            held[master] = held.get(master, 0) + 1
            totals[master] = totals.get(master, 0) + 1
            if not re.fullmatch(rf"{re.escape(island)}_{re.escape(short_name(master))}_\d+", name):
                misnamed.append(f"{name} {master}")
        if held != want:
            wrong = sorted(master for master in set(held) | set(want) if held.get(master, 0) != want.get(master, 0))
            off_mix.append(f"{island} {short_name(wrong[0])} {held.get(wrong[0], 0)} not {want.get(wrong[0], 0)}")

    total = sum(totals.values())
    share = total / len(standard) if standard else 1.0
    low, high = SPARE_SHARE
    checks.report("spare count", not off_mix and not misnamed and low <= share <= high,
                  f"{len(islands)} islands of {sum(want.values())} cells, {total} spares, "
                  f"{100 * share:.2f}% of {len(standard)} standard cells ({100 * low:.1f} to {100 * high:.0f}%); "
                  + ", ".join(f"{short_name(master)} {count}" for master, count in totals.items())
                  + f"; {len(off_mix)} off the mix{sample(off_mix)}, {len(misnamed)} misnamed{sample(misnamed)}")


def check_spare_reach(design, cells, islands, flops, standard, spare, checks):
    units = design["units"]
    components = design["components"]

    def centre(name):
        component = components[name]
        box = oriented_box((component["place"][0] / units, component["place"][1] / units),
                           cells[component["master"]]["size"], component["orient"])
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def farthest(names, targets):
        """Largest Manhattan distance from a cell to its nearest target, and that cell."""
        worst, where = 0.0, "none"
        for name in names:
            x, y = centre(name)
            distance = min(abs(x - tx) + abs(y - ty) for tx, ty in targets)
            if distance > worst:
                worst, where = distance, name
        return worst, where

    unplaced = [name for names in islands.values() for name in names if components[name]["place"] is None]
    unplaced += [name for name in standard if components[name]["place"] is None]
    if unplaced or not flops:
        checks.report("spare reach", False,
                      f"{len(flops)} spare flops; unplaced cells {len(unplaced)}{sample(unplaced)}")
        return

    centroids = []
    for names in islands.values():
        points = [centre(name) for name in names]
        centroids.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
    spacings = [min(math.dist(point, other) for other in centroids if other is not point) for point in centroids]
    spacing = f"{min(spacings):.1f} to {max(spacings):.1f} um" if len(centroids) > 1 else "none, one island"
    flop_centres = [centre(name) for name in flops]

    to_island, island_cell = farthest(standard, centroids)
    to_flop, flop_cell = farthest(standard, flop_centres)

    # Dense units, reported without a limit
    dense = []
    empty = []
    for unit in spare["dense_units"]:
        registers = [name for name in standard if REGISTER_CELL.match(components[name]["master"])
                     and name.replace("\\", "").startswith(unit + ".")]
        if not registers:
            empty.append(unit)
        dense += registers
    dense_island, _ = farthest(dense, centroids)
    dense_flop, _ = farthest(dense, flop_centres)

    limit = spare["reach"]
    checks.report("spare reach", to_island <= limit and to_flop <= limit and not empty,
                  f"{len(centroids)} islands, nearest neighbours {spacing} apart; farthest standard cell "
                  f"{to_island:.1f} um from an island ({island_cell}), {to_flop:.1f} um from a spare flop "
                  f"({flop_cell}), limit {limit:.0f} um; {len(dense)} registers of {', '.join(spare['dense_units'])} "
                  f"within {dense_island:.1f} um of an island and {dense_flop:.1f} um of a spare flop"
                  + (f"; no registers in {', '.join(empty)}" if empty else ""))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--only", choices=("spares",), help="run only these targets, as on a routed DEF")
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
        lefs = args.lef or [os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + [
            os.path.join(kit, "sg13g2_sram", "lef", master + ".lef") for master in settings["macro_masters"]]
        cells = read_lef(lefs)
        spare = spare_settings(settings, cells)
        design = read_def(args.def_file)
        if design["die"] is None:
            raise ValueError("the DEF has no DIEAREA")
        for component in design["components"].values():
            if component["master"] not in cells:
                raise ValueError(f"no LEF for {component['master']}")
        used = used_spares(design, cells, spare)
        chains = trace_chains(design, cells, lambda name: bool(spare["pattern"].match(name)) and name not in used)
        checks = Checks()
        if args.only != "spares":
            check(design, cells, settings, chains, checks)
        check_spares(design, cells, spare, chains, used, checks)
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  check could not run: {error!r}")
        return 2

    text = "\n".join(checks.lines + checks.notes)
    text += f"\n{len(checks.lines) - checks.failed} passed, {checks.failed} failed\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
