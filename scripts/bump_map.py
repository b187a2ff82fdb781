#!/usr/bin/env python3
"""Bump map of the die and the bumps' feed points on the M9 straps, from a layout DEF."""

import argparse
import math
import os
import shutil
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

PITCH = 50.0
FIRST = 25.0
PAD = 20.0
RAILS = ("VDD", "VSS")
STRAP_LAYER = "M9"

ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "SHIELD"}
ROUTE_OPTIONS = {"SHAPE", "STYLE", "MASK"}
NET_VALUES = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE"}


class DefError(Exception):
    pass


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.straps = {rail: set() for rail in RAILS}


def statements(handle, first_line):
    """(line, words) of each ';'-terminated statement up to the section's END."""
    words = []
    number = first_line
    for number, line in enumerate(handle, first_line + 1):
        stripped = line.split("#", 1)[0].strip()
        if not words and stripped.startswith("END SPECIALNETS"):
            return
        for word in stripped.split():
            words.append((number, word))
            if word == ";":
                yield words
                words = []
    raise DefError(f"line {number}: SPECIALNETS has no END")


def read_points(words, index):
    """Points of a '( x y )' list from index, with '*' repeating the last value."""
    points = []
    while index < len(words) and words[index][1] == "(":
        values = []
        index += 1
        while index < len(words) and words[index][1] != ")":
            values.append(words[index])
            index += 1
        if index == len(words) or len(values) not in (2, 3):
            raise DefError(f"line {words[index - 1][0]}: malformed point")
        point = []
        for axis, (number, value) in enumerate(values[:2]):
            if value == "*":
                if not points:
                    raise DefError(f"line {number}: '*' in the first point")
                point.append(points[-1][axis])
            else:
                point.append(parse_int(number, value))
        extension = parse_int(*values[2]) if len(values) == 3 else 0
        points.append((point[0], point[1], extension))
        index += 1
    return points, index


def parse_int(number, value):
    try:
        return int(value)
    except ValueError:
        raise DefError(f"line {number}: expected an integer, found {value!r}") from None


def segment_box(start, end, width, number):
    """Rectangle of one special-wire segment. Special wires end flush unless an extension is given."""
    (x0, y0, e0), (x1, y1, e1) = start, end
    half = width // 2
    if x0 == x1:
        low, high = sorted(((y0, e0), (y1, e1)))
        return (x0 - half, low[0] - low[1], x0 + half, high[0] + high[1])
    if y0 == y1:
        low, high = sorted(((x0, e0), (x1, e1)))
        return (low[0] - low[1], y0 - half, high[0] + high[1], y0 + half)
    raise DefError(f"line {number}: diagonal special wire")


def read_route(words, index, net, layout):
    """One routed path from its layer name; returns the index after it."""
    number, layer = words[index]
    width = parse_int(*words[index + 1])
    index += 2
    while words[index][1] == "+" and words[index + 1][1] in ROUTE_OPTIONS:
        index += 3

    last = None
    via_seen = False
    while True:
        number, word = words[index]
        if word == "(":
            points, index = read_points(words, index)
            if via_seen:
                raise DefError(f"line {number}: a path that continues past a via is not read")
            for point in points:
                if last is not None:
                    if width <= 0:
                        raise DefError(f"line {number}: {layer} wire of width {width}")
                    box = segment_box(last, point, width, number)
                    if layer == STRAP_LAYER and net in layout.straps:
                        layout.straps[net].add(box)
                last = point
        elif word == "MASK":
            index += 2
        elif word in ("NEW", "+", ";"):
            return index
        elif last is None:
            raise DefError(f"line {number}: {word!r} before the path's first point")
        else:
            via_seen = True
            index += 1
            if words[index][1] == "DO":
                if [word for _, word in words[index:index + 6:2]] != ["DO", "BY", "STEP"]:
                    raise DefError(f"line {words[index][0]}: malformed via array")
                index += 7


def read_net(words, layout):
    if len(words) < 3 or words[0][1] != "-":
        raise DefError(f"line {words[0][0]}: expected '- netName'")
    net = words[1][1]
    index = 2
    while True:
        number, word = words[index]
        if word == ";":
            return
        if word == "(":
            while words[index][1] != ")":
                if words[index][1] == ";":
                    raise DefError(f"line {number}: unclosed connection")
                index += 1
            index += 1
            continue
        if word == "NEW":
            index = read_route(words, index + 1, net, layout)
            continue
        if word != "+":
            raise DefError(f"line {number}: unexpected {word!r} in net {net}")

        keyword = words[index + 1][1]
        index += 2
        if keyword in ROUTE_KEYWORDS:
            if keyword == "SHIELD":
                index += 1
            index = read_route(words, index, net, layout)
        elif keyword == "RECT":
            layer = words[index][1]
            index += 1
            if words[index][1] == "+" and words[index + 1][1] == "MASK":
                index += 3
            points, index = read_points(words, index)
            if len(points) != 2:
                raise DefError(f"line {number}: RECT needs two points")
            (x0, y0, _), (x1, y1, _) = points
            if layer == STRAP_LAYER and net in layout.straps:
                layout.straps[net].add((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif keyword == "POLYGON":
            layer = words[index][1]
            if layer == STRAP_LAYER and net in layout.straps:
                raise DefError(f"line {number}: {STRAP_LAYER} polygons of {net} are not read")
            index += 1
            if words[index][1] == "+" and words[index + 1][1] == "MASK":
                index += 3
            _, index = read_points(words, index)
        elif keyword == "VIA":
            index += 1
            if words[index][1] != "(":
                index += 1
            _, index = read_points(words, index)
        elif keyword in NET_VALUES:
            index += 1
        elif keyword == "FIXEDBUMP":
            pass
        elif keyword == "PROPERTY":
            while words[index][1] not in ("+", ";"):
                index += 1
        else:
            raise DefError(f"line {number}: unknown net keyword {keyword!r} in net {net}")


def read_def(path):
    layout = Layout(path)
    with open(path) as handle:
        number = 0
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or words[4:] != [";"]:
                    raise DefError(f"line {number}: unparsed UNITS line")
                layout.units = parse_int(number, words[3])
            elif words[0] == "DIEAREA":
                values = [word for word in words[1:] if word not in ("(", ")", ";")]
                if words[-1] != ";" or len(values) not in (4, 8):
                    raise DefError(f"line {number}: unparsed DIEAREA line")
                xs = [parse_int(number, value) for value in values[0::2]]
                ys = [parse_int(number, value) for value in values[1::2]]
                if len(xs) == 4 and any(x not in (min(xs), max(xs)) or y not in (min(ys), max(ys))
                                        for x, y in zip(xs, ys)):
                    raise DefError(f"line {number}: the die is not a rectangle")
                layout.die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "SPECIALNETS":
                for statement in statements(handle, number):
                    try:
                        read_net(statement, layout)
                    except IndexError:
                        raise DefError(f"line {statement[-1][0]}: statement ends early") from None
                break
    if layout.units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
    if layout.die is None or layout.die[0] >= layout.die[2] or layout.die[1] >= layout.die[3]:
        raise DefError(f"{path}: no die area")
    for rail in RAILS:
        if not layout.straps[rail]:
            raise DefError(f"{path}: no {STRAP_LAYER} straps of {rail} in SPECIALNETS")
    return layout


def place_bumps(layout):
    """Bumps on the checkerboard whose pads lie wholly on the die."""
    units = layout.units
    x0, y0, x1, y1 = layout.die
    pitch, first, half = round(PITCH * units), round(FIRST * units), round(PAD * units / 2)
    bumps = []
    row = 0
    while y0 + first + row * pitch + half <= y1:
        column = 0
        while x0 + first + column * pitch + half <= x1:
            x, y = x0 + first + column * pitch, y0 + first + row * pitch
            bumps.append({
                "name": f"{chr(ord('A') + row)}{column + 1}",
                "net": RAILS[(row + column) % 2],
                "x": x,
                "y": y,
                "pad": (x - half, y - half, x + half, y + half),
            })
            column += 1
        row += 1
    if not bumps:
        raise DefError(f"{layout.path}: no {PAD:g} um pad fits on the die")
    return bumps


def feed_points(bump, straps):
    """Points on the straps of the bump's rail with at least half their width under its pad.

    A point is taken at the middle of the covered part of the strap's width, so that it lies
    inside both the wire and the pad, and points repeat along the strap at no more than the
    strap's width, which is the square that sign-off makes of each point.
    """
    left, bottom, right, top = bump["pad"]
    points, covered = [], []
    for box in sorted(straps):
        low_x, low_y = max(box[0], left), max(box[1], bottom)
        high_x, high_y = min(box[2], right), min(box[3], top)
        if high_x <= low_x or high_y <= low_y:
            continue
        vertical = box[3] - box[1] >= box[2] - box[0]
        width = box[2] - box[0] if vertical else box[3] - box[1]
        across = (low_x, high_x) if vertical else (low_y, high_y)
        along = (low_y, high_y) if vertical else (low_x, high_x)
        if 2 * (across[1] - across[0]) < width:
            continue
        middle = (across[0] + across[1]) // 2
        count = math.ceil((along[1] - along[0]) / width)
        for step in range(count):
            position = along[0] + (2 * step + 1) * (along[1] - along[0]) // (2 * count)
            points.append((middle, position) if vertical else (position, middle))
        covered.append(box)
    return covered, points


def shown(path):
    full = os.path.abspath(path)
    return os.path.relpath(full, PROJECT) if full.startswith(PROJECT + os.sep) else full


def microns(value, units):
    return f"{value / units:.3f}"


def write_map(path, layout, bumps, header):
    units = layout.units
    with open(path, "w") as handle:
        handle.write(f"# {header}\n")
        handle.write(f"# die {microns(layout.die[2] - layout.die[0], units)} x "
                     f"{microns(layout.die[3] - layout.die[1], units)} um, positions are pad centres in um\n")
        handle.write("bump,net,x_um,y_um,pad_um,straps,feed_points\n")
        for bump in bumps:
            handle.write(f"{bump['name']},{bump['net']},{microns(bump['x'], units)},{microns(bump['y'], units)},"
                         f"{PAD:.1f},{len(bump['straps'])},{len(bump['points'])}\n")


def write_sources(path, layout, bumps, header):
    units = layout.units
    with open(path, "w") as handle:
        handle.write(f"# {header}\n")
        handle.write(f"# Feed points of the bumps on the {STRAP_LAYER} straps under their {PAD:g} um pads, in um\n")
        handle.write("[power.sources]\n")
        for rail in RAILS:
            handle.write(f"{rail} = [\n")
            for bump in (bump for bump in bumps if bump["net"] == rail):
                handle.write(f"    # {bump['name']} at ({microns(bump['x'], units)}, {microns(bump['y'], units)})\n")
                for x, y in bump["points"]:
                    handle.write(f'    ["{STRAP_LAYER}", {microns(x, units)}, {microns(y, units)}],\n')
            handle.write("]\n")


def draw(path, layout, bumps):
    """Die, straps, pads and feed points, with ImageMagick."""
    program = shutil.which("convert") or shutil.which("magick")
    if program is None:
        raise DefError("no ImageMagick convert for the picture")
    scale, margin = 3.0 / layout.units, 10
    x0, y0, x1, y1 = layout.die
    width, height = round((x1 - x0) * scale) + 2 * margin, round((y1 - y0) * scale) + 2 * margin

    def px(x, y):
        return f"{margin + (x - x0) * scale:.1f},{height - margin - (y - y0) * scale:.1f}"

    colours = {"VDD": "#d04040", "VSS": "#4060d0"}
    commands = ["fill none stroke black stroke-width 1", f"rectangle {px(x0, y1)} {px(x1, y0)}"]
    for rail in RAILS:
        commands.append(f"fill {colours[rail]}80 stroke none")
        commands += [f"rectangle {px(box[0], box[3])} {px(box[2], box[1])}" for box in sorted(layout.straps[rail])]
    for bump in bumps:
        left, bottom, right, top = bump["pad"]
        commands.append(f"fill none stroke {colours[bump['net']]} stroke-width 2")
        commands.append(f"rectangle {px(left, top)} {px(right, bottom)}")
        commands.append("fill black stroke none")
        commands += [f"circle {px(x, y)} {px(x + 0.4 * layout.units, y)}" for x, y in bump["points"]]
        commands.append(f"text {px(left + 0.5 * layout.units, top + 1.0 * layout.units)} '{bump['name']} {bump['net']}'")
    arguments = [program, "-size", f"{width}x{height}", "xc:white", "-font", "DejaVu-Sans", "-pointsize", "11",
                 "-draw", " ".join(commands), "-colors", "16", "-define", "png:exclude-chunks=date,time", path]
    result = subprocess.run(arguments, capture_output=True, text=True)
    if result.returncode != 0:
        raise DefError(f"convert failed: {result.stderr.strip()}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default=os.path.join(PROJECT, "build/pnr/2_pdn.def"))
    parser.add_argument("--map", default=os.path.join(PROJECT, "doc/bump_map.csv"))
    parser.add_argument("--sources", default=os.path.join(PROJECT, "signoff/bumps.toml"))
    parser.add_argument("--picture", help="also draw the map to this PNG")
    arguments = parser.parse_args()

    try:
        layout = read_def(arguments.def_file)
        bumps = place_bumps(layout)
        bare = []
        for bump in bumps:
            bump["straps"], bump["points"] = feed_points(bump, layout.straps[bump["net"]])
            if not bump["points"]:
                bare.append(f"{bump['name']} ({bump['net']})")
        if bare:
            raise DefError(f"{arguments.def_file}: the pads of {', '.join(bare)} cover no {STRAP_LAYER} strap of their own rail")
    except (DefError, OSError) as error:
        print(f"bump_map: error: {error}", file=sys.stderr)
        return 1

    header = f"Generated by scripts/bump_map.py from {shown(arguments.def_file)}; edit the script, not this file"
    write_map(arguments.map, layout, bumps, header)
    write_sources(arguments.sources, layout, bumps, header)
    if arguments.picture:
        try:
            draw(arguments.picture, layout, bumps)
        except (DefError, OSError) as error:
            print(f"bump_map: error: {error}", file=sys.stderr)
            return 1

    for bump in bumps:
        print(f"{bump['name']:3} {bump['net']}  ({microns(bump['x'], layout.units)}, {microns(bump['y'], layout.units)})  "
              f"{len(bump['straps'])} straps, {len(bump['points'])} feed points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
