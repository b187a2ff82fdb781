#!/usr/bin/env python3
"""Final netlist copy in which one rewired pin is back on its release 1.3 net, for the netlist comparison."""

import sys

if len(sys.argv) != 4:
    sys.exit("usage: make_metal_undone_edit.py NETLIST EDIT_TABLE OUT")
netlist, table, bad = sys.argv[1:]

# the first rewire of the table
for line in open(table):
    fields = line.rstrip("\n").split("\t")
    if not line.startswith("#") and len(fields) == 7 and fields[1] == "rewire":
        edit, kind, cell, master, pin, old, new = fields
        break
else:
    sys.exit(f"no rewire in {table}")

text = open(netlist).read()
start = text.find(f"\\{cell} ") if not cell.replace("_", "").isalnum() else text.find(f" {cell} ")
if start < 0:
    sys.exit(f"{cell} is not in {netlist}")
end = text.index(");", start)
body = text[start:end]
connection = f".{pin}({new})"
if body.count(connection) != 1:
    sys.exit(f"{cell} has no single {connection} in {netlist}")
with open(bad, "w") as handle:
    handle.write(text[:start] + body.replace(connection, f".{pin}({old})") + text[end:])
print(f"{cell}/{pin} is back on {old} in {bad}")
