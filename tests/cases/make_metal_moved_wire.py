#!/usr/bin/env python3
"""Routed DEF copy with one wire of a net outside the changed list one track (36 database units) higher."""

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: make_metal_moved_wire.py ROUTED_DEF CHANGED_NETS OUT")
routed, changed, bad = sys.argv[1:]

with open(changed) as file:
    names = {line.strip() for line in file if line.strip()}
with open(routed) as file:
    text = file.read()
start = text.index("\nNETS ")
for match in re.finditer(r"^    - (\S+) .*?\n      NEW (M\d) \( (-?\d+) (-?\d+) \) \( (-?\d+) \* \)$", text[start:], re.M | re.S):
    if match.group(1) not in names:
        break
else:
    sys.exit(f"no horizontal wire of an unchanged net in {routed}")
first, last = start + match.start(4), start + match.end(4)
text = text[:first] + str(int(match.group(4)) + 36) + text[last:]
with open(bad, "w") as file:
    file.write(text)
print(f"a {match.group(2)} wire of {match.group(1)} moved 36 database units up in {bad}")
