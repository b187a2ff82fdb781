#!/usr/bin/env python3
"""Netlist copy with a spare flop stitched into chain 2 at position 500, for the chain trace to refuse."""

import os
import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: make_spare_chained_flop.py NETLIST CHAIN_TABLE SPARE_TABLE OUT")
netlist, chains, spares, bad = sys.argv[1:]
chain, position = 2, 500

with open(chains) as file:
    rows = [line.rstrip("\n").split("\t") for line in file if not line.startswith("#")]
after = next(re.sub(r"\\(.)", r"\1", row[3]) for row in rows if int(row[0]) == chain and int(row[2]) == position + 1)
with open(spares) as file:
    flop = next(fields[2] for fields in (line.rstrip("\n").split("\t") for line in file)
                if fields[3].startswith("SDFH"))

with open(netlist) as file:
    text = file.read()


def instance(name):
    match = re.search(r"^\s*SDFH\w+\s+\\?" + re.escape(name) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        sys.exit(f"{name} not found in {netlist}")
    return match


# The flop after the position takes its scan input from the spare, which takes the old one.
link = "spare_stitched_link"
target = instance(after)
si = re.search(r"\.SI\(([^()]*)\)", target.group(1))
old = si.group(1).strip()
body = target.group(1)[:si.start(1)] + link + target.group(1)[si.end(1):]
text = text[:target.start(1)] + body + text[target.end(1):]

spare = instance(flop)
body = re.sub(r"\.SI\([^()]*\)", f".SI({old})", spare.group(1))
body = re.sub(r"\.QN\([^()]*\)", "", body).rstrip().rstrip(",") + f",\n    .QN({link})"
text = text[:spare.start(1)] + body + text[spare.end(1):]
text = re.sub(r"^(\s*wire\s)", rf" wire {link};\n\1", text, count=1, flags=re.M)

os.makedirs(os.path.dirname(bad) or ".", exist_ok=True)
with open(bad, "w") as file:
    file.write(text)
print(f"spare flop {flop} stitched into chain {chain} before {after} in {bad}")
