#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# shift_arc.py : deliberate test bug, an output arc moved in Liberty
# ------------------------------------------------------------------------------

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: shift_arc.py LIB PIN DELAY_NS")
path, pin, delay_ns = sys.argv[1], sys.argv[2], float(sys.argv[3])

text = open(path).read()
unit = re.search(r'time_unit\s*:\s*"1(ns|ps)"', text)
if not unit:
    sys.exit(f"shift_arc: no time_unit of 1ns or 1ps in {path}")
delay = delay_ns if unit.group(1) == "ns" else delay_ns * 1000.0

# Pin group, up to its closing brace
found = re.search(rf'\bpin\s*\(\s*"?{re.escape(pin)}"?\s*\)', text)
if not found:
    sys.exit(f"shift_arc: no pin {pin} in {path}")
start = found.start()
depth = 0
for end in range(text.index("{", start), len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break


def shift_values(match):
    numbers = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) + delay:.6g}",
                     match.group(2))
    return match.group(1) + numbers


# Clock-to-output delays of every arc of the pin, early and late
block, count = re.subn(r"(cell_(?:rise|fall)\s*\([^)]*\)\s*\{[^}]*?values\s*\()([^)]*)", shift_values, text[start:end])
if not count:
    sys.exit(f"shift_arc: pin {pin} has no cell_rise or cell_fall table in {path}")

open(path, "w").write(text[:start] + block + text[end:])
print(f"shift_arc: {count} delay tables of {pin} moved by {delay_ns:g} ns in {path}")
