#!/usr/bin/env python3
"""ECO stage inputs whose record of release 1.1 places one of its flops 54 database units to the left."""

import pathlib
import shutil
import sys

if len(sys.argv) != 3:
    sys.exit("usage: make_eco_moved_cell.py ECO_PNR OUT_DIR")
source, out = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)
for name in ("eco_4_repair.odb", "eco_added_cells.txt", "eco_swept_cells.txt", "eco_fillers.txt"):
    shutil.copy(source / name, out / name)

lines = (source / "eco_release_places.txt").read_text().splitlines()
for index, line in enumerate(lines):
    name, master, x, y, orient = line.split("\t")
    if master.startswith("SDFH"):
        lines[index] = "\t".join([name, master, str(int(x) - 54), y, orient])
        break
(out / "eco_release_places.txt").write_text("\n".join(lines) + "\n")
print(f"moved cell: {name} recorded 54 database units to the left in {out}/eco_release_places.txt")
