#!/usr/bin/env python3
"""DEF copy without the cells and tie net of the spare group nearest the middle of the others, the table kept,
for the spare check to refuse."""

import math
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: make_spare_group_gone.py DEF SPARE_TABLE OUT")
layout, spares, bad = sys.argv[1:]

with open(spares) as file:
    rows = [line.rstrip("\n").split("\t") for line in file][1:]
places = {}
for row in rows:
    places.setdefault(row[0], []).append((float(row[4]), float(row[5])))
middles = {group: (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
           for group, cells in places.items()}
centre = (sum(x for x, _ in middles.values()) / len(middles), sum(y for _, y in middles.values()) / len(middles))
group = min(sorted(middles), key=lambda name: math.dist(middles[name], centre))
cells = {row[2] for row in rows if row[0] == group}
nets = {row[7] for row in rows if row[0] == group}

# Components and nets are dropped whole, with every wire line of a net, and
# the section counts follow.
kept = []
section = None
dropping = False
dropped = {"COMPONENTS": 0, "NETS": 0}
with open(layout) as file:
    for line in file:
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]) and len(words) == 3:
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        if section and words[:1] == ["-"] and len(words) > 1:
            name = words[1].replace("\\", "")
            dropping = name in (cells if section == "COMPONENTS" else nets)
            dropped[section] += dropping
        if not dropping:
            kept.append(line)
        if dropping and line.rstrip().endswith(";"):
            dropping = False
if dropped["COMPONENTS"] != len(cells) or dropped["NETS"] != len(nets):
    sys.exit(f"group {group}: {dropped['COMPONENTS']} of {len(cells)} cells and {dropped['NETS']} of {len(nets)} "
             f"nets found in {layout}")
text = "".join(kept)
for section in dropped:
    text = re.sub(rf"^{section} (\d+) ;$", lambda match: f"{section} {int(match.group(1)) - dropped[section]} ;",
                  text, count=1, flags=re.M)
with open(bad, "w") as file:
    file.write(text)
print(f"group {group} ({len(cells)} cells, tie net {', '.join(sorted(nets))}) left out of {bad}")
