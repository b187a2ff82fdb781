#!/usr/bin/env python3
"""Netlist copy in which one clock gate's enable is tied low, so that no load can open it in capture."""

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist", nargs="?", default="build/pnr/4_placed.v")
parser.add_argument("bad", nargs="?", default="build/sim-scan/bad/shut_gate.v")
parser.add_argument("--gate", default="clockgate$_97", help="instance name of the clock gate")
args = parser.parse_args()

with open(args.netlist) as file:
    text = file.read()

# Its test enable is on scan_en, which is low in capture.
pattern = r"(^\s*ICG\w+\s+\\?" + re.escape(args.gate) + r"\s*\([^;]*?\.ENA\()[^()]*(\))"
text, count = re.subn(pattern, r"\g<1>1'b0\2", text, count=1, flags=re.M)
if not count:
    sys.exit(f"no clock gate {args.gate} in {args.netlist}")

os.makedirs(os.path.dirname(args.bad) or ".", exist_ok=True)
with open(args.bad, "w") as file:
    file.write(text)
print(args.bad)
