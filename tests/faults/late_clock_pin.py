#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# late_clock_pin.py : deliberate test bug, one flop's clock made late
# ------------------------------------------------------------------------------

import re
import sys

if len(sys.argv) < 5:
    sys.exit("usage: late_clock_pin.py SDC FLOP DELAY_NS DEF [DEF ...]")
sdc, flop, delay = sys.argv[1:4]
layouts = sys.argv[4:]


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def clock_driver(path, flop):
    """Driver pin of the net on a flop's CLK pin in a DEF."""
    text = open(path).read()
    member = f"( {escaped(flop)} CLK )"
    at = text.find(member)
    if at < 0:
        sys.exit(f"late_clock_pin: no {flop} CLK in {path}")
    start = text.rfind("\n    - ", 0, at)
    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text[start:at]):
        if pin in ("X", "Y", "GCLK"):
            return f"{instance}/{pin}"
    sys.exit(f"late_clock_pin: the clock net of {flop} has no driver in {path}")


drivers = {clock_driver(path, flop) for path in layouts}
if len(drivers) != 1:
    sys.exit(f"late_clock_pin: {flop} is clocked from {', '.join(sorted(drivers))} in the layouts")
driver = drivers.pop()

# The wire from the leaf buffer to the flop is given a fixed delay, which the
# extracted parasitics do not override, so this one sink leaves the window.
with open(sdc, "a") as out:
    out.write(f"\n# deliberate test bug: {flop} clocked {delay} ns late\n")
    out.write(f"set_assigned_delay -net -from [get_pins {{{driver}}}] -to [get_pins {{{escaped(flop)}/CLK}}] {delay}\n")
print(f"late_clock_pin: {driver} to {flop}/CLK takes {delay} ns in {sdc}")
