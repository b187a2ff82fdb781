#!/usr/bin/env python3
"""Netlist copy with the SI nets of two neighbouring chain flops swapped, for the scan shift check to refuse."""

import os
import re
import sys

netlist = sys.argv[1] if len(sys.argv) > 1 else "build/pnr/4_placed.v"
chains = sys.argv[2] if len(sys.argv) > 2 else "build/pnr/scan_chains.tsv"
bad = sys.argv[3] if len(sys.argv) > 3 else "build/sim-scan/bad/si_swap.v"
chain, position = 2, 500

# The flop at the position then feeds itself and the next one skips it, so the
# chain is one stage shorter and its polarity flips.
with open(chains) as file:
    rows = [line.rstrip("\n").split("\t") for line in file if not line.startswith("#")]
names = {int(row[2]): re.sub(r"\\(.)", r"\1", row[3]) for row in rows if int(row[0]) == chain}
first, second = names[position], names[position + 1]

with open(netlist) as file:
    text = file.read()
pins = {}
for name in (first, second):
    match = re.search(r"^\s*SDFH\w+\s+\\?" + re.escape(name) + r"\s*\(.*?\.SI\(([^()]*)\)", text, re.M | re.S)
    if not match:
        sys.exit(f"{name} not found in {netlist}")
    pins[name] = (match.start(1), match.end(1), match.group(1))
(start_a, end_a, net_a), (start_b, end_b, net_b) = sorted(pins.values())
text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]

os.makedirs(os.path.dirname(bad), exist_ok=True)
with open(bad, "w") as file:
    file.write(text)
print(bad)
