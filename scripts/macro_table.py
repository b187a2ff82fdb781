#!/usr/bin/env python3
"""Print the SRAMs' places in a DEF as the specification's list-table."""

import argparse
import re
import sys

# DEF orientation to the names that the specification and the layout scripts use
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", default="build/pnr/6_final.def", help="routed DEF")
parser.add_argument("--lef", action="append", required=True, help="LEF of the macros (repeatable)")
parser.add_argument("--count", type=int, default=10, help="macros the block must hold")
args = parser.parse_args()


def fail(message):
    sys.exit(f"macro_table: FAIL: {message}")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# Block macros and their sizes
sizes = {}
for path in args.lef:
    try:
        with open(path) as file:
            name = size = block = None
            for line in file:
                if match := re.match(r"^MACRO\s+(\S+)\s*$", line):
                    name, size, block = match.group(1), None, False
                elif name and (match := re.match(r"^\s+SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)):
                    size = (float(match.group(1)), float(match.group(2)))
                elif name and re.match(r"^\s+CLASS\s+BLOCK\b", line):
                    block = True
                elif name and re.match(rf"^END\s+{re.escape(name)}\s*$", line):
                    if block:
                        if size is None:
                            fail(f"{path}: macro {name} has no SIZE")
                        sizes[name] = size
                    name = None
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
if not sizes:
    fail(f"no block macro in {', '.join(args.lef)}")

# Components of the DEF, each statement up to its semicolon
units = None
macros = []
try:
    with open(args.def_file) as file:
        inside = False
        statement = ""
        for line in file:
            if match := re.match(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line):
                units = int(match.group(1))
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                statement += " " + line.strip()
                if not statement.endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                if len(words) < 3 or words[0] != "-":
                    fail(f"{args.def_file}: cannot read the component {' '.join(words)!r}")
                if words[2] not in sizes:
                    continue
                place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", " ".join(words))
                if not place:
                    fail(f"{args.def_file}: macro {words[1]} is not placed")
                if place.group(4) not in ORIENTATIONS:
                    fail(f"{args.def_file}: macro {words[1]} has the orientation {place.group(4)}")
                macros.append((words[1].replace("\\", ""), words[2], int(place.group(2)), int(place.group(3)),
                               place.group(4)))
except OSError as error:
    fail(f"cannot read {args.def_file}: {error.strerror}")
if units is None:
    fail(f"{args.def_file} gives no UNITS DISTANCE MICRONS")
if len(macros) != args.count:
    fail(f"{args.def_file} holds {len(macros)} macros of {', '.join(sorted(sizes))}, not {args.count}")

lines = [
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - instance",
    "     - master",
    "     - x (um)",
    "     - y (um)",
    "     - orientation",
]
for instance, master, x, y, orientation in sorted(macros, key=lambda macro: natural(macro[0])):
    width, height = sizes[master]
    # A quarter turn lays the macro on its side.
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    left, bottom = x / units, y / units
    lines += [
        f"   * - ``{instance}``",
        f"     - {master}",
        f"     - {left:.3f} to {left + width:.3f}",
        f"     - {bottom:.3f} to {bottom + height:.3f}",
        f"     - {ORIENTATIONS[orientation]}",
    ]
print("\n".join(lines))
