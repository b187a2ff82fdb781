#!/usr/bin/env python3
"""Differences between two releases' Liberty views: every timing arc's tables, pin capacitances and area."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--before", required=True, help="views folder of the earlier release")
parser.add_argument("--after", required=True, help="views folder of the later release")
parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
args = parser.parse_args()


def fail(message):
    print(f"view changes: FAIL: {message}")
    sys.exit(1)


def block_end(text, start):
    depth = 1
    index = start
    while depth:
        if index >= len(text):
            fail("unbalanced braces")
        depth += (text[index] == "{") - (text[index] == "}")
        index += 1
    return index


def parse(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    area = re.search(r"^\s*area\s*:\s*([\d.]+)\s*;", text, re.M)
    if not area:
        fail(f"{path} gives no area")
    arcs = {}
    capacitances = {}
    for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
        body = text[pin.end():block_end(text, pin.end())]
        if cap := re.search(r"^\s*capacitance\s*:\s*([\d.]+)\s*;", body, re.M):
            capacitances[pin.group(1)] = float(cap.group(1))
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            arc = body[timing.end():block_end(body, timing.end())]
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)", arc)
            kind = re.search(r"timing_type\s*:\s*\"?([^\";]+)", arc)
            for table in re.finditer(r"(\w+)\s*\(\s*\w*\s*\)\s*\{", arc):
                values = re.search(r"values\s*\((.*?)\)\s*;", arc[table.end():block_end(arc, table.end())], re.S)
                if not values:
                    continue
                key = (pin.group(1), related.group(1) if related else "", kind.group(1) if kind else "combinational",
                       table.group(1))
                arcs[key] = [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:e-?\d+)?", values.group(1))]
    if not arcs:
        fail(f"{path} has no timing tables")
    return float(area.group(1)), capacitances, arcs


for corner in args.corners:
    before_path = f"{args.before}/sweetpea_{corner}.lib"
    after_path = f"{args.after}/sweetpea_{corner}.lib"
    area_before, caps_before, arcs_before = parse(before_path)
    area_after, caps_after, arcs_after = parse(after_path)
    if set(arcs_before) != set(arcs_after):
        fail(f"{corner}: the arcs differ, {len(set(arcs_before) ^ set(arcs_after))} in one view only")
    if set(caps_before) != set(caps_after):
        fail(f"{corner}: the pins differ")
    worst = (-1.0, ("", "", "", ""))
    for key, values in arcs_before.items():
        if len(values) != len(arcs_after[key]):
            fail(f"{corner}: table {key} changed its size")
        step = max(abs(first - second) for first, second in zip(values, arcs_after[key]))
        worst = max(worst, (step, key))
    cap_step = max((abs(value - caps_after[name]), name) for name, value in caps_before.items())
    print(f"view changes: {corner}: {len(arcs_before)} tables, largest change {worst[0]:.2f} ps "
          f"({worst[1][3]} of {worst[1][0]} from {worst[1][1]}, {worst[1][2]})")
    print(f"view changes: {corner}: {len(caps_before)} pins, largest capacitance change {cap_step[0]:.4f} fF "
          f"({cap_step[1]}); area {area_before:.3f} to {area_after:.3f} um2")
