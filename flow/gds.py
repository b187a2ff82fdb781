# GDS of the routed block: the DEF's wiring with the kit's cell layouts merged in
# Run as: klayout -zz -r flow/gds.py -rd def_file=D -rd out=G -rd lyt=T -rd lefs="A B" -rd gds="C D" -rd empty=REGEX
import re
import sys

import pya

lefs = lefs.split()
libraries = gds.split()
allowed_empty = re.compile(empty) if empty else None

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts
# Each LEF macro that the DEF placed is emptied of its LEF view and filled
# with the kit's drawn layout of the same name. Via cells stay as the DEF
# reader made them.
drawn = {}
for path in libraries:
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        drawn.setdefault(cell.name, (library, cell.cell_index()))

macros = set()
for path in lefs:
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macros.add(words[1])

missing = []
for cell in list(layout.each_cell()):
    if cell.name not in macros:
        continue
    if cell.name in drawn:
        library, index = drawn[cell.name]
        cell.clear()
        cell.copy_tree(library.cell(index))
    elif allowed_empty is None or not allowed_empty.match(cell.name):
        missing.append(cell.name)

if missing:
    print(f"gds: no layout for {len(missing)} cells, such as {sorted(missing)[:5]}", file=sys.stderr)
    sys.exit(1)

layout.write(out)
print(f"gds: wrote {out} with {layout.cells()} cells")
