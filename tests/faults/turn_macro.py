#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# turn_macro.py : deliberate test bug, a macro turned in a DEF
# ------------------------------------------------------------------------------

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: turn_macro.py DEF INSTANCE ORIENTATION")
path, instance, orientation = sys.argv[1:]

text = open(path).read()
name = re.escape(instance.replace("[", "\\[").replace("]", "\\]"))
pattern = re.compile(rf"^(\s*- {name} \S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\w+)", re.M)
text, count = pattern.subn(lambda match: match.group(1) + orientation, text)
if count != 1:
    sys.exit(f"turn_macro: {instance} placed {count} times in {path}")

open(path, "w").write(text)
print(f"turn_macro: {instance} now {orientation} in {path}")
