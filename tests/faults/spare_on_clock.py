#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_on_clock.py : deliberate test bug, a spare flop on a clock
# ------------------------------------------------------------------------------

import math
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: spare_on_clock.py DEF SPARE_FLOP")
path, spare = sys.argv[1:]
island = re.match(r"^(\w+?)_i\d+_", spare)
if island is None:
    sys.exit(f"spare_on_clock: {spare} is not named as a spare cell")
prefix = island.group(1) + "_i"

text = open(path).read()
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
places = {name: (int(x), int(y)) for name, x, y in
          re.findall(r"^\s*- (\S+) sg13g2_s?df\w* \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M)}
if spare not in places:
    sys.exit(f"spare_on_clock: no placed flop {spare} in {path}")

start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets = text[start:end]
clock_of = {}
for net, body in re.findall(r"^\s*- (\S+) (.*?) ;$", nets, re.M | re.S):
    for flop in re.findall(r"\( (\S+) CLK \)", body):
        clock_of[flop] = net

# Nearest flop outside the spares that has its clock pin on a net
others = [name for name in places if not name.startswith(prefix) and name in clock_of]
if not others:
    sys.exit(f"spare_on_clock: no clocked flop outside the spares in {path}")
nearest = min(others, key=lambda name: math.dist(places[name], places[spare]))
clock = clock_of[nearest]

pin = f"( {spare} CLK )"
nets = nets.replace(" " + pin, "")
nets, count = re.subn(rf"^(\s*- {re.escape(clock)} )", lambda match: match.group(1) + pin + " ", nets,
                      count=1, flags=re.M)
if count != 1:
    sys.exit(f"spare_on_clock: no net {clock} in {path}")

open(path, "w").write(text[:start] + nets + text[end:])
print(f"spare_on_clock: {spare} CLK moved from {clock_of.get(spare, 'no net')} onto {clock}, "
      f"the clock of {nearest}, in {path}")
