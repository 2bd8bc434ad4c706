#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# ungate_flops.py : deliberate test bug, a unit's flops off their gates
# ------------------------------------------------------------------------------

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: ungate_flops.py DEF INSTANCE_PREFIX ROOT_CLOCK")
path, prefix, root = sys.argv[1:]

text = open(path).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
flops = set(re.findall(rf"^\s*- ({re.escape(prefix)}\S*) sg13g2_s?df\w* ", components, re.M))
if not flops:
    sys.exit(f"ungate_flops: no flop under {prefix} in {path}")

# Clock pins of the unit leave their leaf nets and join the root clock net,
# which carries the port, as if the gates had been bypassed.
moved = []

def unhook(match):
    if match.group(1) in flops:
        moved.append(match.group(0))
        return ""
    return match.group(0)

nets = re.sub(r"\( (\S+) CLK \)", unhook, text[start:end])
nets, count = re.subn(rf"^(    - {re.escape(root)} \( PIN {re.escape(root)} \))",
                      lambda match: match.group(1) + " " + " ".join(moved), nets, flags=re.M)
if count != 1:
    sys.exit(f"ungate_flops: no net {root} on its port in {path}")

open(path, "w").write(text[:start] + nets + text[end:])
print(f"ungate_flops: {len(moved)} of {len(flops)} flops under {prefix} moved onto {root} in {path}")
