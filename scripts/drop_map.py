#!/usr/bin/env python3
"""Draws the static drop of both rails from the sign-off's per-pin voltages."""

import argparse
import csv
import hashlib
import json
import os
import subprocess
import sys
import tempfile

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--ir", default="build/signoff/sweetpea/ir", help="folder with NET.voltage.csv")
parser.add_argument("--supply", type=float, default=0.63, help="supply at the sign-off's power corner, V")
parser.add_argument("--bin", type=float, default=2.0, help="square of the map, um")
parser.add_argument("--out", default="doc/drop_map.png")
parser.add_argument("--label", default="", help="text put before the caption, such as the release")
parser.add_argument("--record", help="JSON with the hashes of the pin voltages, the worst drops and the picture's hash")
args = parser.parse_args()


def fail(message):
    sys.exit(f"drop_map: {message}")


def read_drops(path, ground):
    drops = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (KeyError, ValueError):
                fail(f"{path}: line {len(drops) + 2} does not parse")
            drops.append((x, y, volts if ground else args.supply - volts))
    if not drops:
        fail(f"{path} has no pins")
    return drops


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        while block := handle.read(1 << 22):
            digest.update(block)
    return digest.hexdigest()


# Worst drop in each square of the map
rails = {}
inputs = {}
for net, ground in (("VDD", False), ("VSS", True)):
    path = os.path.join(args.ir, f"{net}.voltage.csv")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    inputs[path] = sha256(path)
    rails[net] = read_drops(path, ground)

width = max(x for drops in rails.values() for x, _, _ in drops)
height = max(y for drops in rails.values() for _, y, _ in drops)
columns = int(width / args.bin) + 1
rows = int(height / args.bin) + 1
worst = max(drop for drops in rails.values() for _, _, drop in drops)


def colour(fraction):
    # blue through green and yellow to red
    stops = [(0.0, (40, 40, 160)), (0.33, (40, 170, 80)), (0.66, (230, 210, 40)), (1.0, (200, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


scale = 4
panels = []
caption = f"peak workload, blue 0 to red {worst * 1000:.1f} mV, {args.bin:g} um squares"
if args.label:
    caption = f"{args.label}, {caption}"
os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with tempfile.TemporaryDirectory() as scratch:
    for net, drops in rails.items():
        grid = [[None] * columns for _ in range(rows)]
        for x, y, drop in drops:
            column, row = int(x / args.bin), int(y / args.bin)
            if grid[row][column] is None or drop > grid[row][column]:
                grid[row][column] = drop
        pixels = bytearray()
        for row in reversed(range(rows)):
            line = bytearray()
            for column in range(columns):
                value = grid[row][column]
                line.extend(bytes((0, 0, 0)) if value is None else bytes(colour(value / worst)))
            pixels.extend(line)
        raw = os.path.join(scratch, f"{net}.ppm")
        with open(raw, "wb") as handle:
            handle.write(f"P6 {columns} {rows} 255\n".encode())
            handle.write(bytes(pixels))
        panel = os.path.join(scratch, f"{net}.png")
        peak = max(drop for _, _, drop in drops)
        label = f"{net}: worst {peak * 1000:.1f} mV ({100 * peak / args.supply:.2f}%)"
        result = subprocess.run(["convert", raw, "-scale", f"{scale * 100}%", "-gravity", "north",
                                 "-background", "white", "-splice", "0x24", "-font", "DejaVu-Sans", "-pointsize", "16",
                                 "-annotate", "+0+3", label, panel], capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"convert failed: {result.stderr.strip()}")
        panels.append(panel)
    # The PNG is written without its date chunks, so that the same pin
    # voltages give the same file.
    result = subprocess.run(["convert", *panels, "+append", "+repage", "-gravity", "south", "-background", "white",
                             "-splice", "0x22", "-font", "DejaVu-Sans", "-pointsize", "14", "-annotate", "+0+3",
                             caption, "-define", "png:exclude-chunks=date,time", args.out],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"convert failed: {result.stderr.strip()}")

if args.record:
    record = {
        "ir": args.ir,
        "supply_v": args.supply,
        "bin_um": args.bin,
        "inputs": inputs,
        "worst_mv": {net: 1000 * max(drop for _, _, drop in drops) for net, drops in rails.items()},
        "worst_pct": {net: 100 * max(drop for _, _, drop in drops) / args.supply for net, drops in rails.items()},
        "picture": args.out,
        "picture_sha256": sha256(args.out),
    }
    with open(args.record, "w") as handle:
        json.dump(record, handle, indent=2)
        handle.write("\n")

print(f"drop_map: {args.out}, {columns} x {rows} squares, worst {worst * 1000:.1f} mV")
