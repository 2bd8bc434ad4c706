#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# tie_scan_enable.py : deliberate test bug, one scan flop never shifts
# ------------------------------------------------------------------------------

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: tie_scan_enable.py NETLIST INSTANCE_PREFIX")
path, prefix = sys.argv[1:]

# The first scan flop under the prefix keeps its place on the chain, but with
# its scan enable tied low it loads its functional input while the chain shifts.
text = open(path).read()
flop = re.compile(r"^\s*sg13g2_sdf\w+\s+\\?(\S+)\s*\((?:[^;]*?)\.SCE\((?P<net>[^)]*)\)", re.M)
for match in flop.finditer(text):
    if match.group(1).startswith(prefix):
        break
else:
    sys.exit(f"tie_scan_enable: no scan flop under {prefix} in {path}")

text = text[:match.start("net")] + "1'b0" + text[match.end("net"):]
open(path, "w").write(text)
print(f"tie_scan_enable: SCE of {match.group(1)} tied low in {path}")
