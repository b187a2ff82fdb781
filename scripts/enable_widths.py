#!/usr/bin/env python3
"""Counts the register bits behind each inferred clock gate of a netlist, by enable."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ROOT_GATE = re.compile(r"\.u_icg$")
FLOP = re.compile(r"^(DFF|SDF)")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--min-bits", type=int, default=16, help="the gating width to hold the count against")
args = parser.parse_args()

try:
    text = open(args.netlist).read()
except OSError as error:
    sys.exit(f"enable-widths: {error}")

gates = {}
flops_on = collections.Counter()
for master, name, body in INSTANCE.findall(text):
    name = name.lstrip("\\")
    pins = dict(PIN.findall(body))
    if master.startswith("ICG"):
        if "GCLK" not in pins or "ENA" not in pins:
            sys.exit(f"enable-widths: clock gate {name} has no GCLK or ENA connection")
        gates[name] = (pins["ENA"], pins["GCLK"])
    elif FLOP.match(master):
        flops_on[pins.get("CLK", "")] += 1

inferred = {name: nets for name, nets in gates.items() if not ROOT_GATE.search(name)}
if not inferred:
    sys.exit(f"enable-widths: {args.netlist} has no inferred clock gate")

# Gates of one enable share its net, so an enable's width is the sum over them
widths = collections.Counter()
gate_count = collections.Counter()
for name, (enable, gated) in inferred.items():
    widths[enable] += flops_on[gated]
    gate_count[enable] += 1

bins = collections.Counter()
bits = collections.Counter()
for enable, width in widths.items():
    low = 1 << (width.bit_length() - 1) if width else 0
    bins[low] += 1
    bits[low] += width

print(f"{len(inferred)} inferred gates on {len(widths)} enables, {sum(widths.values())} register bits")
print(f"{'bits':>10} {'enables':>8} {'register bits':>14}")
for low in sorted(bins):
    span = f"{low}-{2 * low - 1}" if low else "0"
    print(f"{span:>10} {bins[low]:>8} {bits[low]:>14}")
narrow = sorted(width for width in widths.values() if width < args.min_bits)
print(f"enables under {args.min_bits} bits: {len(narrow)} {narrow}")
small_gates = sum(1 for name, (enable, gated) in inferred.items() if flops_on[gated] <= 10)
print(f"gates driving 10 flops or fewer: {small_gates}")
