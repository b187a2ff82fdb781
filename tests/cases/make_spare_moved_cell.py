#!/usr/bin/env python3
"""DEF copy with the first scan flop of release 1.2 one site (54 database units) to the left, for the spare check."""

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: make_spare_moved_cell.py DEF SPARE_TABLE OUT")
layout, spares, bad = sys.argv[1:]

with open(spares) as file:
    added = {line.split("\t")[2] for line in file}
with open(layout) as file:
    text = file.read()
start = text.index("\nCOMPONENTS ")
pattern = re.compile(r"^\s+- (\S+) (SDFH\w+) (.*?PLACED \( )(-?\d+)( -?\d+ \) \S+ ;)$", re.M)
for match in pattern.finditer(text, start):
    if match.group(1).replace("\\", "") not in added:
        break
else:
    sys.exit(f"no scan flop in {layout}")
text = text[:match.start(4)] + str(int(match.group(4)) - 54) + text[match.end(4):]
with open(bad, "w") as file:
    file.write(text)
print(f"{match.group(1)} moved 54 database units to the left in {bad}")
