#!/usr/bin/env python3
"""Stand-in for release 1.4 made from release 1.3's DEF and netlist as text, with its edit table: the group's
NAND2 takes input A from a nearby net and drives metal_test into the group's first inverter. A bad kind adds
one fault for the spare check."""

import argparse
import math
import os
import re
import sys

BAD = ("unlisted-net", "missing-spare", "not-spare", "used-twice")
LOGIC = re.compile(r"^(NAND2|NOR2|AND2|OR2|AOI21|OAI21|XOR2|XNOR2)x")
SIMPLE = re.compile(r"^[A-Za-z_]\w*$")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("layout", help="release 1.3's DEF")
parser.add_argument("netlist", help="release 1.3's netlist")
parser.add_argument("table", help="release 1.3's spare table")
parser.add_argument("out", help="folder for 6_final.def, 6_final.v and metal_edits.tsv")
parser.add_argument("--group", default="g30")
parser.add_argument("--bad", choices=BAD)
arguments = parser.parse_args()

with open(arguments.table) as handle:
    table = [line.rstrip("\n").split("\t") for line in handle if not line.startswith("#")]
members = {row[2]: row for row in table if row[0] == arguments.group}
nand = f"spare_{arguments.group}_nand0"
inverter = f"spare_{arguments.group}_inv0"
if nand not in members or inverter not in members:
    sys.exit(f"no {nand} or {inverter} in {arguments.table}")
tie = members[nand][7]
here = (float(members[nand][4]), float(members[nand][5]))

with open(arguments.layout) as handle:
    lines = handle.readlines()

# Logic cells near the group, nearest first
units = next(float(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))
place = re.compile(r"^\s+- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
nearby = []
for line in lines:
    match = place.match(line)
    if match and SIMPLE.match(match.group(1)) and LOGIC.match(match.group(2)) and match.group(1) not in members:
        distance = math.dist(here, (int(match.group(3)) / units, int(match.group(4)) / units))
        nearby.append((distance, match.group(1), match.group(2)))
nearby = sorted(nearby)[:50]
masters = {name: master for _, name, master in nearby}

# Net statements: first line and last line of each
start = next(index for index, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
end = next(index for index in range(start, len(lines)) if lines[index].startswith("END NETS"))
statements = {}
pins = {}
index = start + 1
while index < end:
    match = re.match(r"^\s+- (\S+)", lines[index])
    if not match:
        sys.exit(f"{arguments.layout}:{index + 1}: no net statement")
    first = index
    while not lines[index].rstrip().endswith(";"):
        index += 1
    statements[match.group(1)] = (first, index)
    for line in lines[first:index + 1]:
        if line.lstrip().startswith(("+", "NEW")):
            break
        for cell, pin in re.findall(r"\( (\S+) (\S+) \)", line):
            if cell in masters:
                pins[(cell, pin)] = match.group(1)
    index += 1

for _, cell, master in nearby:
    source, target = pins.get((cell, "A")), pins.get((cell, "Y"))
    if source and target and source != target and SIMPLE.match(source) and SIMPLE.match(target) \
            and not source.startswith("spare_") and not target.startswith("spare_"):
        break
else:
    sys.exit(f"no logic cell near {nand} with simple nets on A and Y")
print(f"nearby cell {cell} ({master}): A on {source}, Y on {target}")

# Pin moves and the edit table's rows
moves = [(nand, "A", tie, target), (nand, "Y", "-", "metal_test"), (inverter, "A", tie, "metal_test")]
rows = [("test", "spare", name, members[name][3], pin, old, new) for name, pin, old, new in moves]
if arguments.bad == "unlisted-net":
    moves.append((cell, "A", source, "-"))
elif arguments.bad == "missing-spare":
    rows = [row for row in rows if row[2] != inverter]
elif arguments.bad == "not-spare":
    moves.append((cell, "A", source, "metal_test"))
    rows.append(("test", "spare", cell, master, "A", source, "metal_test"))
elif arguments.bad == "used-twice":
    rows[1] = ("test2",) + rows[1][1:]


# DEF
def connection(name, pin):
    return f"( {name} {pin} )"


added = {}
for name, pin, old, new in moves:
    if old != "-":
        first, last = statements[old]
        for number in range(first, last + 1):
            if connection(name, pin) in lines[number]:
                lines[number] = lines[number].replace(" " + connection(name, pin), "", 1)
                break
        else:
            sys.exit(f"{name} {pin} is not on {old} in {arguments.layout}")
    if new in statements:
        first, _ = statements[new]
        lines[first] = re.sub(r"^(\s+- \S+)", lambda match: f"{match.group(1)} {connection(name, pin)}", lines[first])
    elif new != "-":
        added.setdefault(new, []).append(connection(name, pin))
lines[end:end] = [f"    - {net} {' '.join(items)} + USE SIGNAL ;\n" for net, items in added.items()]
lines[start] = f"NETS {int(lines[start].split()[1]) + len(added)} ;\n"
os.makedirs(arguments.out, exist_ok=True)
with open(os.path.join(arguments.out, "6_final.def"), "w") as handle:
    handle.writelines(lines)

# Netlist
with open(arguments.netlist) as handle:
    text = handle.read()
for name, pin, old, new in moves:
    head = re.search(rf"^\s*\S+\s+{re.escape(name)}\s*\(", text, re.M)
    if not head:
        sys.exit(f"no instance {name} in {arguments.netlist}")
    close = text.index(");", head.end())
    body = text[head.end():close]
    wire = "" if new == "-" else new
    if old == "-":
        if re.search(rf"\.{pin}\s*\(", body):
            sys.exit(f"{name} {pin} is connected in {arguments.netlist}")
        body = f".{pin}({wire}),\n    " + body
    else:
        body, count = re.subn(rf"\.{pin}\(\s*{re.escape(old)}\s*\)", f".{pin}({wire})", body)
        if count != 1:
            sys.exit(f"{name} {pin} is not on {old} in {arguments.netlist}")
    text = text[:head.end()] + body + text[close:]
declaration = re.search(rf"^\s*wire {re.escape(tie)};\n", text, re.M)
text = text[:declaration.end()] + "".join(f" wire {net};\n" for net in added) + text[declaration.end():]
with open(os.path.join(arguments.out, "6_final.v"), "w") as handle:
    handle.write(text)

with open(os.path.join(arguments.out, "metal_edits.tsv"), "w") as handle:
    handle.write("# " + "\t".join(("edit", "kind", "cell", "master", "pin", "old_net", "new_net")) + "\n")
    for row in rows:
        handle.write("\t".join(row) + "\n")
print(f"{len(moves)} pins moved, {len(rows)} rows" + (f", bad: {arguments.bad}" if arguments.bad else "")
      + f", in {arguments.out}")
