#!/usr/bin/env python3
"""Worst setup and hold endpoint of every mode and corner of a sign-off run, as an RST table."""

import argparse
import json
import math
import os
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--signoff", required=True, help="the sign-off run's folder, with report.json and timing/")
args = parser.parse_args()

MODES = ["func", "shift", "mbist"]
CORNERS = ["SS", "FF"]


def fail(message):
    sys.exit(f"worst_paths: FAIL: {message}")


# Endpoint roles of the timer's table by side. Recovery and removal are
# sign-off's own lines and stay out of the setup and hold columns.
ROLES = {"max": {"setup", "output setup", "recovery"}, "min": {"hold", "output hold", "removal"}}
CHECKS = {"setup": ("max", ["setup", "output setup"]), "hold": ("min", ["hold", "output hold"])}


def close(first, second, digits):
    """True when two slacks agree to a figure printed with that many significant digits."""
    scale = 10 ** (math.floor(math.log10(max(abs(first), abs(second), 1e-9))) - digits + 1)
    return abs(first - second) <= 0.6 * scale + 1e-6


def pin_owner(name):
    return name.rpartition("/")[0] or name


# Sign-off's report
report_path = os.path.join(args.signoff, "report.json")
try:
    with open(report_path) as file:
        report = json.load(file)
    signoff = {key: report[key] for key in ["name", "version", "verdict"]}
    items = {entry["name"]: entry["text"] for entry in report["checks"]["slack"]["items"]}
except OSError as error:
    fail(f"cannot read {report_path}: {error.strerror}")
except (ValueError, KeyError, TypeError) as error:
    fail(f"{report_path} has no slack check to read ({error!r})")

item_pattern = re.compile(r"^(-?[0-9.]+(?:e[-+]?[0-9]+)?) ns \(at least [^)]*\), (\S+) to (\S+)$")


def report_item(name):
    if name not in items:
        fail(f"{report_path} has no item slack/{name}")
    match = item_pattern.match(items[name])
    if not match:
        fail(f"{report_path}: cannot read slack/{name}: {items[name]!r}")
    return float(match.group(1)), match.group(2), match.group(3)


# The timer's table: one slack row per endpoint, the worst of each side, an end mark
def read_table(path):
    rows = {"max": [], "min": []}
    worst = {}
    ended = False
    try:
        file = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with file:
        for number, line in enumerate(file, start=1):
            fields = line.rstrip("\n").split("\t")
            if ended:
                fail(f"{path}:{number}: a line after the end mark")
            if fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in ROLES or fields[3] not in ("0", "1"):
                    fail(f"{path}:{number}: unparsed line {line.strip()!r}")
                if fields[2] not in ROLES[fields[1]]:
                    fail(f"{path}:{number}: unknown {fields[1]} check {fields[2]!r}")
                try:
                    slack = float(fields[4])
                except ValueError:
                    fail(f"{path}:{number}: unparsed line {line.strip()!r}")
                rows[fields[1]].append({"role": fields[2], "slack": slack, "end": fields[5], "start": fields[6]})
            elif fields[0] == "worst":
                if len(fields) != 3 or fields[1] not in ROLES:
                    fail(f"{path}:{number}: unparsed line {line.strip()!r}")
                try:
                    worst[fields[1]] = float(fields[2])
                except ValueError:
                    fail(f"{path}:{number}: unparsed line {line.strip()!r}")
            elif fields[0] == "end":
                ended = True
    if not ended:
        fail(f"{path} stops before its end mark")
    for side in ROLES:
        if not rows[side]:
            fail(f"{path} has no {side} slack rows")
        if side not in worst:
            fail(f"{path} has no worst {side} slack")
        if abs(min(row["slack"] for row in rows[side]) - worst[side]) > 1e-6:
            fail(f"{path}: the worst {side} row is not the table's worst {side} slack {worst[side]}")
    return rows, worst


# The timer's path report: startpoint, endpoint, group, type and slack of each path
path_pattern = re.compile(r"^Startpoint: (\S+)\s+\(([^)]*)\)\s*\nEndpoint: (\S+)\s+\(([^)]*)\)\s*\n"
                          r"Path Group: ([^\n]+)\nPath Type: (max|min)\n")
slack_pattern = re.compile(r"^\s+(-?[0-9]+\.[0-9]+)\s+slack \((MET|VIOLATED)\)\s*$", re.M)
clock_pattern = re.compile(r"clocked by (\S+)")


def read_paths(path, side):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as file:
        text = file.read()
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)
    if blocks[0].strip():
        fail(f"{path}:1: unparsed line {blocks[0].splitlines()[0]!r}")
    paths = []
    line = 1 + blocks[0].count("\n")
    for block in blocks[1:]:
        head = path_pattern.match(block)
        slacks = slack_pattern.findall(block)
        if not head or len(slacks) != 1:
            fail(f"{path}:{line}: unparsed path from {block.splitlines()[0]!r}")
        if head.group(6) != side:
            fail(f"{path}:{line}: path type {head.group(6)}, not {side}")
        launch = clock_pattern.search(head.group(2))
        capture = clock_pattern.search(head.group(4))
        paths.append({"start": head.group(1), "end": head.group(3), "launch": launch.group(1) if launch else "none",
                      "capture": capture.group(1) if capture else "none", "slack": float(slacks[0][0])})
        line += block.count("\n")
    if not paths:
        fail(f"{path} holds no path")
    return paths


def same_path(row, path):
    """True when a path of the report is a row of the table; the report names cells, the table pins."""
    return (path["start"] in (row["start"], pin_owner(row["start"]))
            and path["end"] in (row["end"], pin_owner(row["end"])) and abs(row["slack"] - path["slack"]) <= 0.6e-4)


results = []
for mode in MODES:
    for corner in CORNERS:
        folder = os.path.join(args.signoff, "timing", mode, corner)
        if not os.path.isdir(folder):
            fail(f"{folder} is missing")
        table_path = os.path.join(folder, "sta.tsv")
        rows, worst = read_table(table_path)

        for check, (side, roles) in CHECKS.items():
            paths_file = os.path.join(folder, f"{check}.rpt")
            paths = read_paths(paths_file, side)

            # sign-off's report and the timer's table agree on each role's worst
            for role in roles:
                name = f"{role.replace(' ', '_')}/{mode}/{corner}"
                slack, start, end = report_item(name)
                of_role = [row for row in rows[side] if row["role"] == role]
                if not of_role:
                    fail(f"{table_path} has no {role} rows, though {report_path} gives slack/{name}")
                least = min(row["slack"] for row in of_role)
                if not close(least, slack, 5):
                    fail(f"{table_path}: worst {role} slack {least} ns, {report_path} gives {slack} ns")
                if not any(row["start"] == start and row["end"] == end and close(row["slack"], slack, 5)
                           for row in of_role):
                    fail(f"{table_path} has no {role} row from {start} to {end} at {slack} ns")

            # the path report's worst path is the table's worst of its side
            first = min(paths, key=lambda path: path["slack"])
            if abs(first["slack"] - worst[side]) > 0.6e-4:
                fail(f"{paths_file}: worst path {first['slack']} ns, {table_path} gives {worst[side]} ns")

            chosen = [row for row in rows[side] if row["role"] in roles]
            least = min(row["slack"] for row in chosen)
            ties = [row for row in chosen if row["slack"] == least]
            listed = [(row, path) for row in ties for path in paths if same_path(row, path)]
            if not listed:
                fail(f"{paths_file} does not list the worst {check} path, {ties[0]['start']} to "
                     f"{ties[0]['end']} at {least} ns")
            row, path = listed[0]
            results.append({"mode": mode, "corner": corner, "check": row["role"], "slack": row["slack"],
                            "end": row["end"], "start": row["start"],
                            "clocks": f"{path['launch']} to {path['capture']}", "ties": len(ties) - 1})


def literal(name):
    return f"``{name}``"


lines = [
    f".. list-table:: Worst setup and hold endpoints, sign-off of {signoff['name']} "
    f"({signoff['version']}, SIGNOFF {signoff['verdict']})",
    "   :header-rows: 1",
    "",
    "   * - mode",
    "     - corner",
    "     - check",
    "     - slack (ns)",
    "     - endpoint",
    "     - startpoint",
    "     - clocks",
]
for result in results:
    end = literal(result["end"])
    if result["ties"]:
        end += f" (and {result['ties']} more at this slack)"
    lines += [
        f"   * - {result['mode']}",
        f"     - {result['corner']}",
        f"     - {result['check']}",
        f"     - {result['slack']:.4f}",
        f"     - {end}",
        f"     - {literal(result['start'])}",
        f"     - {result['clocks']}",
    ]
print("\n".join(lines))
print(f"worst_paths: {len(results)} worst endpoints of {len(MODES)} modes at {len(CORNERS)} corners "
      f"from {args.signoff}", file=sys.stderr)
