#!/usr/bin/env python3
"""Netlist copy in which the first spare flop takes its clock from a chain flop's leaf net, for the spare check."""

import os
import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: make_spare_on_clock.py NETLIST CHAIN_TABLE SPARE_TABLE OUT")
netlist, chains, spares, bad = sys.argv[1:]

with open(chains) as file:
    flop = next(re.sub(r"\\(.)", r"\1", fields[3]) for fields in (line.rstrip("\n").split("\t") for line in file)
                if not fields[0].startswith("#") and fields[1] == "clk")
with open(spares) as file:
    spare = next(fields[2] for fields in (line.rstrip("\n").split("\t") for line in file)
                 if fields[3].startswith("SDFH"))
with open(netlist) as file:
    text = file.read()


def instance(name):
    match = re.search(r"^\s*SDFH\w+\s+\\?" + re.escape(name) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        sys.exit(f"{name} not found in {netlist}")
    return match


leaf = re.search(r"\.CLK\(([^()]*)\)", instance(flop).group(1)).group(1).strip()
target = instance(spare)
body = re.sub(r"\.CLK\([^()]*\)", f".CLK({leaf})", target.group(1))
text = text[:target.start(1)] + body + text[target.end(1):]

os.makedirs(os.path.dirname(bad) or ".", exist_ok=True)
with open(bad, "w") as file:
    file.write(text)
print(f"spare flop {spare} clocked from {leaf}, the clock of {flop}, in {bad}")
