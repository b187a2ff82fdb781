#!/usr/bin/env python3
"""GDS copy with one edit for the GDS layer check: a logic cell one site to the left (moved-cell),
a gate box added (front-end), an M3 box added (m3), or an M3 box added on a net that the edit table written
beside it does not change (other-net), in the top cell."""

import os
import sys

import klayout.db as db

EDITS = ("moved-cell", "front-end", "m3", "other-net")
if len(sys.argv) != 4 or sys.argv[3] not in EDITS:
    sys.exit(f"usage: make_metal_gds_edit.py GDS OUT {'|'.join(EDITS)}")
source, bad, edit = sys.argv[1:]

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
# one placement site, 0.054 um, in database units
site = round(0.054 / layout.dbu)

if edit == "moved-cell":
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(("INV", "NAND", "NOR", "AO", "OA")) and "_ASAP7_" in name:
            break
    else:
        sys.exit(f"no logic cell in {source}")
    old = instance.trans
    instance.transform(db.Trans(-site, 0))
    print(f"{name} at {old} moved to {instance.trans}")
else:
    # Gate drawing and M3 drawing of the kit's layer properties
    number = 7 if edit == "front-end" else 30
    # four sites long and 0.072 um wide, in the middle of the die
    box = db.Box(0, 0, 4 * site, round(0.072 / layout.dbu)).moved(round(100.0 / layout.dbu),
                                                                     round(75.0 / layout.dbu))
    shape = top.shapes(layout.layer(number, 0)).insert(box)
    print(f"box {box} added on {number}/0 in {top.name}")
    if edit == "other-net":
        net = next(item.property(1) for item in top.shapes(layout.layer(number, 0)).each() if item.property(1))
        shape.set_property(1, net)
        with open(os.path.join(os.path.dirname(os.path.abspath(bad)), "metal_edits.tsv"), "w") as handle:
            handle.write("# edit\tkind\tcell\tmaster\tpin\told_net\tnew_net\n"
                         "test\tspare\tspare_g30_nand0\tNAND2xp5_ASAP7_75t_R\tY\t-\tmetal_test\n")
        print(f"the box is on net {net}, the edit table beside it changes metal_test only")

layout.write(bad)
print(f"wrote {bad}")
