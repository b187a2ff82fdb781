#!/usr/bin/env python3
"""Netlist copy in which one spare NAND2 has its B input taken off the tie net and left open, for the spare check."""

import os
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: make_spare_untied_input.py NETLIST SPARE_TABLE OUT")
netlist, spares, bad = sys.argv[1:]

with open(spares) as file:
    cell = next(fields[2] for fields in (line.rstrip("\n").split("\t") for line in file)
                if fields[3].startswith("NAND2"))
with open(netlist) as file:
    text = file.read()
match = re.search(r"^\s*NAND2\w+\s+\\?" + re.escape(cell) + r"\s*\((.*?)\);", text, re.M | re.S)
if not match:
    sys.exit(f"{cell} not found in {netlist}")
body = re.sub(r"\s*\.B\([^()]*\),?", "", match.group(1)).rstrip().rstrip(",")
if body == match.group(1):
    sys.exit(f"{cell} has no B connection in {netlist}")
text = text[:match.start(1)] + body + text[match.end(1):]

os.makedirs(os.path.dirname(bad) or ".", exist_ok=True)
with open(bad, "w") as file:
    file.write(text)
print(f"spare {cell} with its B input open in {bad}")
