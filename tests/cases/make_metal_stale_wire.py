#!/usr/bin/env python3
"""Routed DEF copy in which a changed net has its wires of the edited DEF again, for the metal check."""

import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: make_metal_stale_wire.py ROUTED_DEF EDITED_DEF NET OUT")
routed, edited, net, bad = sys.argv[1:]


def entry(text, path):
    match = re.search(r"^    - " + re.escape(net) + r" .*?;$", text, re.M | re.S)
    if not match:
        sys.exit(f"{net} is not in {path}")
    return match


with open(routed) as file:
    text = file.read()
with open(edited) as file:
    stale = entry(file.read(), edited).group(0)
if "+ ROUTED" not in stale:
    sys.exit(f"{net} has no wires in {edited}")
match = entry(text, routed)
with open(bad, "w") as file:
    file.write(text[:match.start()] + stale + text[match.end():])
print(f"{net} takes its wires of {edited} in {bad}")
