#!/usr/bin/env python3
"""Scratch DEF copy in which a changed net has lost its routing, for the splice."""

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: make_metal_unrouted_scratch.py SCRATCH_DEF NET OUT")
scratch, net, bad = sys.argv[1:]

with open(scratch) as file:
    text = file.read()
match = re.search(r"^(    - " + re.escape(net) + r" .*?)\n      \+ ROUTED .*?;$", text, re.M | re.S)
if not match:
    sys.exit(f"{net} is not routed in {scratch}")
with open(bad, "w") as file:
    file.write(text[:match.start()] + match.group(1) + " ;" + text[match.end():])
print(f"{net} has no routing in {bad}")
