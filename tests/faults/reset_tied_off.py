#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# reset_tied_off.py : deliberate test bug, a register loses its reset
# ------------------------------------------------------------------------------

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: reset_tied_off.py NETLIST INSTANCE_PREFIX")
path, prefix = sys.argv[1:]

# The first flop with a reset under the prefix keeps its clock and data, but
# with RESET_B tied high it starts unknown and holds that until it loads.
text = open(path).read()
flop = re.compile(r"^\s*sg13g2_\w*df\w+\s+\\?(\S+)\s*\((?:[^;]*?)\.RESET_B\((?P<net>[^)]*)\)", re.M)
for match in flop.finditer(text):
    if match.group(1).startswith(prefix):
        break
else:
    sys.exit(f"reset_tied_off: no flop with a reset under {prefix} in {path}")

text = text[:match.start("net")] + "1'b1" + text[match.end("net"):]
open(path, "w").write(text)
print(f"reset_tied_off: RESET_B of {match.group(1)} tied high in {path}")
