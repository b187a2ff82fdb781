#!/usr/bin/env python3
"""Netlist copy whose stream and ring inputs are tied inside to the values the capture bench once held them at."""

import argparse
import os
import re
import sys

TIES = {"tile_data": 0, "tile_valid": 0, "tile_last": 0, "tile_coef": 0, "result_ready": 0,
        "ring_node_id": 0x2A, "ring_in_data": 0, "ring_in_valid": 0}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist", nargs="?", default="build/pnr/4_placed.v")
parser.add_argument("bad", nargs="?", default="build/sim-scan/bad/tied_inputs.v")
parser.add_argument("--gate", default="",
                    help="clock gate whose enable becomes tile_valid first, for a netlist with no gate on an input")
parser.add_argument("--untied", action="store_true", help="leave the inputs as they are, for the matching good run")
args = parser.parse_args()

with open(args.netlist) as file:
    text = file.read()

# Gate on an input
if args.gate:
    pattern = r"(^\s*ICG\w+\s+\\?" + re.escape(args.gate) + r"\s*\([^;]*?\.ENA\()[^()]*(\))"
    text, count = re.subn(pattern, r"\1tile_valid\2", text, count=1, flags=re.M)
    if not count:
        sys.exit(f"no clock gate {args.gate} in {args.netlist}")

# Every pin on one of the inputs, or on one of its bits, gets the old constant.
tied = {name: 0 for name in TIES}


def tie(match):
    name, bit = match.group(2), match.group(3)
    tied[name] += 1
    value = TIES[name] >> int(bit or 0) & 1
    return f"{match.group(1)}1'b{value})"


if not args.untied:
    text = re.sub(r"(\.\w+\(\s*)(" + "|".join(TIES) + r")(?:\[(\d+)\])?\s*\)", tie, text)
    untouched = [name for name, count in tied.items() if not count]
    if untouched:
        sys.exit(f"no pin of {args.netlist} is on {', '.join(untouched)}")

os.makedirs(os.path.dirname(args.bad) or ".", exist_ok=True)
with open(args.bad, "w") as file:
    file.write(text)
print(args.bad)
