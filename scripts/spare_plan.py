#!/usr/bin/env python3
"""Places of the spare cell groups in release 1.2's final layout, taken from filler gaps only."""

import argparse
import bisect
import json
import math
import re
import sys
from collections import defaultdict

import numpy

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True, help="release 1.2's final DEF")
parser.add_argument("--lef", action="append", required=True, help="cell LEF (repeatable)")
parser.add_argument("--plan", required=True, help="TSV of the spare and tie cells to place")
parser.add_argument("--fillers", required=True, help="fillers that the spares replace")
parser.add_argument("--report", required=True, help="JSON summary")
parser.add_argument("--pitch", type=float, default=20.0, help="grid pitch along the rows, um")
parser.add_argument("--grid-rows", type=int, default=6, help="rows of groups, the band row included")
parser.add_argument("--reach", type=float, default=20.0, help="largest distance from a logic cell to a spare of each type, um")
parser.add_argument("--margin", type=float, default=2.0, help="distance kept under the reach while planning, um")
args = parser.parse_args()


def fail(message):
    print(f"spare plan: FAIL: {message}")
    sys.exit(1)


# Group mix
# Each entry: kind of spare, master, count. The flop and the tie cell go
# first and side by side; the rest gather around them.
SUFFIX = "_ASAP7_75t_R"
MIX = [
    ("flop", "SDFHx1", 1),
    ("xor", "XOR2xp5", 1),
    ("buf", "BUFx4f", 1),
    ("aoi", "AOI22xp5", 1),
    ("oai", "OAI22xp5", 1),
    ("inv", "INVx2", 2),
    ("nand", "NAND2xp5", 2),
    ("nor", "NOR2xp33", 2),
]
TIE = "TIELOx1"
SPARE_TYPES = [master for _, master, _ in MIX]

# Cell views
masters = {}
for path in args.lef:
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
        name, body = match.groups()
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if not size:
            continue
        pins = {}
        for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.M | re.S):
            direction = re.search(r"DIRECTION (\w+)", pin.group(2))
            rects = []
            for layer in re.finditer(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", pin.group(2), re.S):
                for rect in re.finditer(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", layer.group(2)):
                    rects.append((layer.group(1), *[round(float(value) * 1000) for value in rect.groups()]))
            pins[pin.group(1)] = (direction.group(1) if direction else "", rects)
        cell_class = re.search(r"CLASS (\w+)(?: (\w+))?", body)
        masters[name] = {
            "width": round(float(size.group(1)) * 1000),
            "height": round(float(size.group(2)) * 1000),
            "class": " ".join(part for part in cell_class.groups() if part) if cell_class else "",
            "pins": pins,
        }
for master in SPARE_TYPES + [TIE]:
    if master + SUFFIX not in masters:
        fail(f"{master + SUFFIX} is in no LEF given")

# Layout
try:
    text = open(args.def_file).read()
except OSError as error:
    fail(f"cannot read {args.def_file}: {error}")
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
if units != 1000:
    fail(f"DEF units are {units}, not 1000")


def section(name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        fail(f"{args.def_file} has no {name} section")
    return match.group(1)


rows = []
for match in re.finditer(r"^ROW (\S+) (\S+) (\d+) (\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
    name, site, x, y, orient, count, step = match.groups()
    rows.append({"name": name, "x": int(x), "y": int(y), "orient": orient, "count": int(count), "step": int(step)})
if not rows:
    fail("no rows")
site_width = rows[0]["step"]
row_height = masters[TIE + SUFFIX]["height"]

m2_tracks = set()
for match in re.finditer(r"^TRACKS Y (\d+) DO (\d+) STEP (\d+) LAYER M2 ;", text, re.M):
    start, count, step = map(int, match.groups())
    m2_tracks.update(start + index * step for index in range(count))
if not m2_tracks:
    fail("no M2 tracks")
m2_tracks = sorted(m2_tracks)

components = []
for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section("COMPONENTS"), re.M | re.S):
    name, master, rest = match.groups()
    place = re.search(r"\+ (PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", rest)
    if not place:
        fail(f"component {name} has no place")
    if master not in masters:
        fail(f"component {name}: {master} is in no LEF given")
    components.append((name, master, int(place.group(2)), int(place.group(3)), place.group(4)))
by_name = {component[0]: component for component in components}


def is_filler(master):
    return masters[master]["class"] == "CORE SPACER"


def is_logic(master):
    return masters[master]["class"].startswith("CORE") and masters[master]["class"] not in (
        "CORE SPACER", "CORE WELLTAP")


# Routed shapes near the rows
# M1 vias (the router's pin access) and M2 wires, vias and patches, by track.
# The router uses M1 only for its V1 landings.
m1_points = defaultdict(list)
m2_spans = defaultdict(list)
BUCKET = 2000
nets_text = section("NETS")
net_pins = {}
for net in re.finditer(r"^\s*- (\S+)(.*?);\s*$", nets_text, re.M | re.S):
    name, body = net.groups()
    head = body.split("+", 1)[0]
    net_pins[name] = re.findall(r"\( (\S+) (\S+) \)", head)
    for line in body.splitlines():
        shape = re.search(r"(?:ROUTED|NEW) (M\d+)[^(]*\( (-?\d+) (-?\d+)(?: -?\d+)? \)"
                          r"(?: \( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \))?(.*)", line)
        if not shape:
            if re.search(r"(?:ROUTED|NEW) ", line):
                fail(f"net {name}: cannot read {line.strip()!r}")
            continue
        layer, x1, y1, x2, y2, tail = shape.groups()
        tail = tail.strip()
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 in (None, "*") else int(x2)
        y2 = y1 if y2 in (None, "*") else int(y2)
        if layer == "M1":
            m1_points[(y1 // row_height, x1 // BUCKET)].append((x1, y1, name))
        if layer == "M2" or (layer == "M1" and tail.startswith("VIA12")):
            if layer == "M2" and tail.startswith("RECT"):
                dx1, dy1, dx2, dy2 = map(int, re.findall(r"-?\d+", tail))
                low, high = x1 + dx1, x1 + dx2
            else:
                low, high = min(x1, x2), max(x1, x2)
            for y in (range(min(y1, y2), max(y1, y2) + 1, 9) if y1 != y2 else [y1]):
                for bucket in range((low - 40) // BUCKET, (high + 40) // BUCKET + 1):
                    m2_spans[(y, bucket)].append((low - 40, high + 40, name))
if not net_pins:
    fail("no nets")


def transform(master, x, y, orient, rect):
    height = masters[master]["height"]
    _, left, bottom, right, top = rect
    if orient == "N":
        return x + left, y + bottom, x + right, y + top
    if orient == "FS":
        return x + left, y + height - top, x + right, y + height - bottom
    fail(f"orientation {orient} of a row is not N or FS")


def blocked(master, x, y, orient, tie_net=None):
    """The reason a spare at this place is refused, or None."""
    width = masters[master]["width"]
    height = masters[master]["height"]
    for row_key in (y // row_height, (y + height) // row_height):
        for bucket in range(x // BUCKET, (x + width) // BUCKET + 1):
            for px, py, _ in m1_points.get((row_key, bucket), []):
                if x <= px <= x + width and y <= py <= y + height:
                    return "wire"
    for pin, (direction, rects) in masters[master]["pins"].items():
        if direction != "INPUT":
            continue
        free = False
        for rect in rects:
            if rect[0] != "M1":
                continue
            left, bottom, right, top = transform(master, x, y, orient, rect)
            if right - left > top - bottom:
                continue
            centre = (left + right) // 2
            first = bisect.bisect_left(m2_tracks, bottom + 9)
            for track in m2_tracks[first:bisect.bisect_right(m2_tracks, top - 9)]:
                if not any(low <= centre <= high for low, high, _ in m2_spans.get((track, centre // BUCKET), [])):
                    free = True
                    break
            if free:
                break
        if not free:
            return "access"
    return None


# Sites of each row: filler or not
row_cells = defaultdict(list)
row_by_place = {}
for index, row in enumerate(rows):
    row_by_place[(row["y"], row["x"])] = index
row_starts = defaultdict(list)
for index, row in enumerate(rows):
    row_starts[row["y"]].append((row["x"], row["x"] + row["count"] * row["step"], index))


def row_of(x, y):
    for start, end, index in row_starts.get(y, []):
        if start <= x < end:
            return index
    return None


macros = []
logic = []
for name, master, x, y, orient in components:
    cell = masters[master]
    if not cell["class"].startswith("CORE"):
        macros.append((x, y, x + cell["width"], y + cell["height"]))
        continue
    index = row_of(x, y)
    if index is None:
        fail(f"{name} at ({x}, {y}) stands on no row")
    row_cells[index].append((x, cell["width"], name, master))
    if is_logic(master):
        logic.append((x + cell["width"] / 2, y + cell["height"] / 2))

# Boundaries and free sites of each row
filler_site = {}
boundaries = {}
filler_at = {}
for index, cells in row_cells.items():
    row = rows[index]
    free = numpy.zeros(row["count"], dtype=bool)
    edges = set()
    owners = {}
    for x, width, name, master in cells:
        if is_filler(master):
            first = (x - row["x"]) // site_width
            count = width // site_width
            free[first:first + count] = True
            edges.add(first)
            edges.add(first + count)
            for site in range(first, first + count):
                owners[site] = name
    filler_site[index] = free
    boundaries[index] = edges
    filler_at[index] = owners


def fits(index, first, count):
    row = rows[index]
    if first < 0 or first + count > row["count"]:
        return False
    if first not in boundaries[index] or first + count not in boundaries[index]:
        return False
    return bool(filler_site[index][first:first + count].all())


refused = defaultdict(int)


def place_block(target, parts, radius):
    """The best place for a run of cells side by side, nearest the target."""
    width = sum(masters[master + SUFFIX]["width"] for _, master in parts)
    count = width // site_width
    tx, ty = target
    best = None
    for index, row in enumerate(rows):
        centre_y = row["y"] + row_height / 2
        if abs(centre_y - ty) > radius or index not in filler_site:
            continue
        low = max(0, int((tx - radius - row["x"]) // site_width) - count)
        high = min(row["count"], int((tx + radius - row["x"]) // site_width) + 1)
        for first in range(low, high):
            if not fits(index, first, count):
                continue
            x = row["x"] + first * site_width
            distance = math.hypot(x + width / 2 - tx, centre_y - ty)
            if distance > radius or (best and distance >= best[0]):
                continue
            reason = None
            offset = x
            for _, master in parts:
                reason = blocked(master + SUFFIX, offset, row["y"], row["orient"])
                if reason:
                    break
                offset += masters[master + SUFFIX]["width"]
            if reason:
                refused[reason] += 1
                continue
            best = (distance, index, first, count)
    if not best:
        return None
    _, index, first, count = best
    filler_site[index][first:first + count] = False
    row = rows[index]
    places = []
    x = row["x"] + first * site_width
    for kind, master in parts:
        places.append((kind, master, x, row["y"], row["orient"]))
        x += masters[master + SUFFIX]["width"]
    return places


def place_group(target):
    for radius in (4000, 8000, 12000):
        taken = []
        saved = {index: sites.copy() for index, sites in filler_site.items()}
        anchor = place_block(target, [("flop0", "SDFHx1"), ("tie0", TIE)], radius)
        if anchor:
            taken.extend(anchor)
            tie_x = anchor[1][2] + masters[TIE + SUFFIX]["width"] / 2
            tie_y = anchor[1][3] + row_height / 2
            for kind, master, number in MIX[1:]:
                for index in range(number):
                    block = place_block((tie_x, tie_y), [(f"{kind}{index}", master)], radius)
                    if not block:
                        break
                    taken.extend(block)
            if len(taken) == 2 + sum(number for _, _, number in MIX[1:]):
                return taken
        filler_site.clear()
        filler_site.update(saved)
    return None


# Grid points
# A staggered grid: rows of groups from the lower edge of the line-bank band
# down to the bottom rows, every other row shifted by half a pitch.
core_left = min(row["x"] for row in rows)
core_right = max(row["x"] + row["count"] * row["step"] for row in rows)
core_bottom = min(row["y"] for row in rows)
core_top = max(row["y"] for row in rows) + row_height
pitch = round(args.pitch * units)
top_y = core_top - 1000
bottom_y = core_bottom + 4000
step_y = (top_y - bottom_y) / (args.grid_rows - 1)
points = []
for level in range(args.grid_rows):
    y = top_y - level * step_y
    kind = "band" if level == 0 else "grid"
    if level % 2 == 0:
        xs = [core_left + pitch // 2 + index * pitch for index in range(int((core_right - core_left) // pitch))]
    else:
        xs = [core_left + 2000 + index * pitch for index in range(int((core_right - core_left - 4000) // pitch) + 1)]
        if core_right - 2000 - xs[-1] > pitch / 2:
            xs.append(core_right - 2000)
    for x in xs:
        points.append((kind, (x, y)))

# Doubled groups beside the register file, the result skid control and the
# post unit, at the mean place of each one's cells
def centre_of(names):
    places = []
    for name in names:
        x = by_name[name][2] + masters[by_name[name][1]]["width"] / 2
        y = by_name[name][3] + row_height / 2
        places.append((x, y))
    if not places:
        return None
    return (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))


doubled = {
    "register file": [name for name, master, *_ in components
                      if name.startswith("u_regs.") and master.startswith("SDFH")],
    "result skid control": [name for name, master, *_ in components
                            if re.match(r"u_result\.(skid_count|result_valid_q|stage_valid|beat_credits)", name)
                            and master.startswith("SDFH")],
    "post unit": [name for name, master, *_ in components
                  if name.startswith("u_engine.u_post.") and master.startswith("SDFH")],
}
for unit, names in doubled.items():
    centre = centre_of(names)
    if centre is None:
        fail(f"no cells found for the {unit}")
    points.append(("double", centre))

# Groups
groups = []
dropped = []
for kind, point in points:
    inside = any(left - 2000 <= point[0] <= right + 2000 and bottom - 2000 <= point[1] <= top + 2000
                 for left, bottom, right, top in macros)
    if inside:
        dropped.append({"kind": kind, "x_um": point[0] / units, "y_um": point[1] / units, "why": "macro"})
        continue
    places = place_group(point)
    if not places:
        dropped.append({"kind": kind, "x_um": point[0] / units, "y_um": point[1] / units, "why": "no gap"})
        continue
    groups.append({"kind": kind, "point": point, "places": places})

# Reach
# Groups are added at the logic cell farthest from a spare of some type until
# every logic cell has each type within the reach, less the margin.
logic_points = numpy.array(logic)


def farthest():
    worst = numpy.zeros(len(logic_points))
    for master in SPARE_TYPES:
        places = numpy.array([(x + masters[master + SUFFIX]["width"] / 2, y + row_height / 2)
                              for group in groups for _, kind_master, x, y, _ in group["places"]
                              if kind_master == master])
        nearest = numpy.full(len(logic_points), numpy.inf)
        for place in places:
            nearest = numpy.minimum(nearest, numpy.hypot(*(logic_points - place).T))
        worst = numpy.maximum(worst, nearest)
    index = int(worst.argmax())
    return worst[index] / units, tuple(logic_points[index])


limit = args.reach - args.margin
added = 0
while True:
    distance, point = farthest()
    if distance <= limit:
        break
    if added >= 20:
        fail(f"a logic cell at ({point[0] / units:.1f}, {point[1] / units:.1f}) is {distance:.1f} um "
             f"from its nearest spare after 20 added groups")
    places = place_group(point)
    if not places:
        fail(f"no gap for a group near ({point[0] / units:.1f}, {point[1] / units:.1f})")
    groups.append({"kind": "reach", "point": point, "places": places})
    added += 1

# Names by group, north to south and west to east
groups.sort(key=lambda group: (-group["point"][1], group["point"][0]))
plan = ["# group\tkind\tcell\tmaster\tx\ty\torient\ttie_net"]
removed = []
for number, group in enumerate(groups):
    label = f"g{number:02d}"
    group["name"] = label
    for kind, master, x, y, orient in group["places"]:
        cell = f"spare_{label}_{kind}"
        plan.append(f"{label}\t{group['kind']}\t{cell}\t{master + SUFFIX}\t{x}\t{y}\t{orient}\tspare_{label}_tie")
        index = row_of(x, y)
        first = (x - rows[index]["x"]) // site_width
        count = masters[master + SUFFIX]["width"] // site_width
        for site in range(first, first + count):
            if filler_at[index][site] not in removed:
                removed.append(filler_at[index][site])
for name in removed:
    if not is_filler(by_name[name][1]):
        fail(f"{name} under a spare is not a filler")

with open(args.plan, "w") as handle:
    handle.write("\n".join(plan) + "\n")
with open(args.fillers, "w") as handle:
    handle.write("\n".join(removed) + "\n")

distance, point = farthest()
summary = {
    "groups": len(groups),
    "groups_by_kind": {kind: sum(1 for group in groups if group["kind"] == kind)
                       for kind in ("band", "grid", "double", "reach")},
    "spares": sum(len(group["places"]) - 1 for group in groups),
    "ties": len(groups),
    "fillers_removed": len(removed),
    "points_dropped": dropped,
    "places_refused": dict(refused),
    "largest_distance_um": round(distance, 2),
    "largest_distance_at_um": [round(point[0] / units, 2), round(point[1] / units, 2)],
    "grid_pitch_um": args.pitch,
    "grid_row_step_um": round(step_y / units, 2),
}
with open(args.report, "w") as handle:
    json.dump(summary, handle, indent=2)
print(json.dumps(summary, indent=2))
