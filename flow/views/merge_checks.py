#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# merge_checks.py : derated check arcs into the nominal Liberty model
# ------------------------------------------------------------------------------
"""Writes the nominal model with each setup, hold, recovery and removal group
taken from the model that was written with the mode's derates. Exit status 1
when a model cannot be read or the two differ in their arcs."""

import argparse
import re
import sys

CHECK_TYPE = re.compile(r"^(setup|hold|recovery|removal)_(rising|falling)$")
NOTE = ("/* Setup, hold, recovery and removal arcs hold the macro's own early and late derates. "
        "Derate the other arcs with the chip, but give these no -cell_check derate. */")


class ModelError(Exception):
    pass


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def group_end(lines, start):
    """Index of the line that closes the group opened on line start."""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise ModelError(f"group on line {start + 1} is not closed")


def attribute(block, name):
    for line in block:
        match = re.match(rf'^\s*{name}\s*:\s*"?([^";]*)"?\s*;', line)
        if match:
            return match.group(1)
    return ""


def read_model(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise ModelError(f"{path}: {error.strerror}") from None

    templates = {}
    timings = []
    pin = None
    index = 0
    while index < len(lines):
        line = lines[index]
        template = re.match(r"^\s*lu_table_template\((\w+)\)\s*\{", line)
        pin_open = re.match(r'^\s*pin\("([^"]+)"\)\s*\{', line)
        if template:
            end = group_end(lines, index)
            templates[template.group(1)] = (index, end, "\n".join(lines[index + 1:end + 1]))
            index = end + 1
            continue
        if pin_open:
            pin = pin_open.group(1)
        elif re.match(r"^\s*timing\(\)\s*\{", line):
            if pin is None:
                raise ModelError(f"{path}:{index + 1}: timing group outside a pin")
            end = group_end(lines, index)
            block = lines[index:end + 1]
            timings.append({
                "pin": pin,
                "related": attribute(block, "related_pin"),
                "type": attribute(block, "timing_type"),
                "condition": attribute(block, "sdf_cond"),
                "start": index,
                "end": end,
            })
            index = end + 1
            continue
        index += 1
    if not timings:
        raise ModelError(f"{path}: no timing groups")
    return lines, templates, timings


def keyed(timings):
    """Timing groups by pin, related pin, type and condition, in file order."""
    keys = {}
    counts = {}
    for timing in timings:
        base = (timing["pin"], timing["related"], timing["type"], timing["condition"])
        counts[base] = counts.get(base, 0) + 1
        keys[base + (counts[base],)] = timing
    return keys


# ------------------------------------------------------------------------------
# Merging
# ------------------------------------------------------------------------------

def merge(nominal_path, derated_path, out_path):
    nominal_lines, nominal_templates, nominal_timings = read_model(nominal_path)
    derated_lines, derated_templates, derated_timings = read_model(derated_path)
    nominal = keyed(nominal_timings)
    derated = keyed(derated_timings)
    if set(nominal) != set(derated):
        missing = sorted(set(nominal) ^ set(derated))[0]
        raise ModelError(f"the models differ in their arcs, such as {missing[0]} from {missing[1]} ({missing[2]})")

    # Templates of the derated model that the nominal one lacks, under new names
    bodies = {body: name for name, (_, _, body) in nominal_templates.items()}
    renamed = {}
    added = []
    for name, (_, _, body) in derated_templates.items():
        if nominal_templates.get(name, (0, 0, None))[2] == body:
            continue
        if body in bodies:
            renamed[name] = bodies[body]
        else:
            renamed[name] = f"derated_{name}"
            added.append(f"  lu_table_template({renamed[name]}) {{\n{body}")

    replacements = {}
    checks = 0
    changed = 0
    for key, timing in nominal.items():
        if not CHECK_TYPE.match(timing["type"]):
            continue
        source = derated[key]
        block = derated_lines[source["start"]:source["end"] + 1]
        if renamed:
            block = [re.sub(r"\((\w+)\)", lambda match: f"({renamed.get(match.group(1), match.group(1))})", line)
                     for line in block]
        if block != nominal_lines[timing["start"]:timing["end"] + 1]:
            changed += 1
        replacements[timing["start"]] = (timing["end"], block)
        checks += 1
    if not checks:
        raise ModelError(f"{nominal_path}: no check arcs")
    if not changed:
        raise ModelError(f"{derated_path}: the check arcs equal the nominal ones, so the derates were not applied")

    merged = []
    index = 0
    last_template = max(end for _, end, _ in nominal_templates.values()) if nominal_templates else None
    while index < len(nominal_lines):
        if index in replacements:
            end, block = replacements[index]
            merged.extend(block)
            index = end + 1
            continue
        merged.append(nominal_lines[index])
        if index == 0:
            merged.append(NOTE)
        if index == last_template:
            merged.extend(added)
        index += 1
    if last_template is None and added:
        raise ModelError(f"{nominal_path}: no table templates to add to")

    with open(out_path, "w") as handle:
        handle.write("\n".join(merged))
    print(f"merge_checks: {out_path}, {checks} check arcs from the derated model "
          f"({changed} changed), {len(added)} templates added")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--nominal", required=True)
    parser.add_argument("--derated", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        merge(args.nominal, args.derated, args.out)
    except ModelError as error:
        print(f"merge_checks: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
