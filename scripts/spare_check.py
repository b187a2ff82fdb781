#!/usr/bin/env python3
"""Spare groups of a final layout held to their ties, the clock, their spacing and the layout they were added to."""

import argparse
import math
import os
import re
import sys

import spare_cells

PASSING = re.compile(r"^(BUF|HB\d|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_PORTS = ("clk", "ring_clk")
TABLE_HEADER = ["group", "kind", "cell", "master", "x_um", "y_um", "orient", "tie_net"]
ROTATED = {"E", "W", "FE", "FW"}
# one database unit, for places given in um with three decimals
PLACE_TOLERANCE = 0.0006


class Verdicts:
    def __init__(self):
        self.failures = {}

    def fail(self, check, message):
        self.failures.setdefault(check, []).append(message)
        print(f"{check}: FAIL: {message}")

    def close(self, check, summary):
        if check not in self.failures:
            print(f"{check}: PASS: {summary}")


def first(items, count=3):
    items = list(items)
    more = f" and {len(items) - count} more" if len(items) > count else ""
    return ", ".join(str(item) for item in items[:count]) + more


def read_table(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise spare_cells.SpareError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].removeprefix("# ").split("\t") != TABLE_HEADER:
        raise spare_cells.SpareError(f"{path}:1: the header is not {' '.join(TABLE_HEADER)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(TABLE_HEADER) or not re.fullmatch(r"g\d+", fields[0]) \
                    or not re.fullmatch(r"[a-z]+", fields[1]) or not all(fields):
                raise ValueError
            rows.append({"group": fields[0], "kind": fields[1], "cell": spare_cells.plain(fields[2]),
                         "master": fields[3], "x": float(fields[4]), "y": float(fields[5]), "orient": fields[6],
                         "net": spare_cells.plain(fields[7])})
        except ValueError:
            raise spare_cells.SpareError(f"{path}:{number}: cannot read {line!r}")
    if not rows:
        raise spare_cells.SpareError(f"{path}: no rows")
    return rows


def describe(fields):
    master, x, y, orient = fields
    return f"{master} unplaced" if x is None else f"{master} at ({x:.3f}, {y:.3f}) {orient}"


def box(library, master, x, y, orient):
    width, height = library.sizes[master]
    if orient in ROTATED:
        width, height = height, width
    return (x, y, x + width, y + height)


def centre(library, fields):
    lx, ly, ux, uy = box(library, *fields)
    return ((lx + ux) / 2.0, (ly + uy) / 2.0)


class Nearest:
    """Nearest point of a set, found through square buckets."""

    def __init__(self, points, size=10.0):
        self.size = size
        self.buckets = {}
        for x, y, name in points:
            self.buckets.setdefault((int(x // size), int(y // size)), []).append((x, y, name))
        self.reach = 1 + max((max(abs(i), abs(j)) for i, j in self.buckets), default=0)

    def query(self, x, y):
        column, row = int(x // self.size), int(y // self.size)
        best = (math.inf, None)
        ring = 0
        while ring <= self.reach + abs(column) + abs(row):
            for i in range(column - ring, column + ring + 1):
                for j in (range(row - ring, row + ring + 1) if abs(i - column) == ring else (row - ring, row + ring)):
                    for px, py, name in self.buckets.get((i, j), ()):
                        distance = math.hypot(px - x, py - y)
                        if distance < best[0]:
                            best = (distance, name)
                    if ring == 0:
                        break
            # points beyond this ring lie at least ring bucket widths away
            if best[0] <= ring * self.size:
                break
            ring += 1
        return best


def check_ties(verdicts, spares):
    for name, (master, untied) in sorted(spares.open_cells.items()):
        pins = spares.connections[name][1]
        verdicts.fail("ties", f"{name} ({master}) has every output open, but "
                              + ", ".join(f"{pin} on {pins.get(pin) or 'nothing'}" for pin in untied)
                              + " and no tie net")
    for net, loads in sorted(spares.foreign.items()):
        verdicts.fail("ties", f"tie net {net} of spares also feeds "
                              + first(f"{cell} {pin}" if cell != "PIN" else f"port {pin}" for cell, pin in loads)
                              + ", which is no spare")
    verdicts.close("ties", f"{len(spares.spares)} spares on {len(spares.spare_ties)} tie nets, every input tied and "
                           f"every output open, no other cell with every output open, no tie net of spares "
                           f"feeding anything else")


def check_clock(verdicts, spares, library):
    """Clock nets from the clock ports through buffers, inverters and clock gates."""
    clock_nets = set()
    pending = [net for net in CLOCK_PORTS if spares.drivers.get(net) == [("PIN", net)]]
    if len(pending) != len(CLOCK_PORTS):
        verdicts.fail("clock", f"the netlist lacks the input port {' or '.join(CLOCK_PORTS)}")
    clock_nets.update(pending)
    while pending:
        net = pending.pop()
        for cell, pin in spares.loads.get(net, ()):
            if cell == "PIN":
                continue
            master, pins = spares.connections[cell]
            output = None
            if PASSING.match(master) and pin == "A":
                output = pins.get("Y")
            elif CLOCK_GATE.match(master) and pin == "CLK":
                output = pins.get("GCLK")
            if output and output not in clock_nets:
                clock_nets.add(output)
                pending.append(output)
    watched = dict(spares.spares)
    watched.update({name: master for name, (master, _) in spares.open_cells.items()})
    for name, master in sorted(watched.items()):
        pins = spares.connections[name][1]
        on_clock = sorted(pin for pin in library.inputs[master] if pins.get(pin) in clock_nets)
        if on_clock:
            kind = "spare" if name in spares.spares else "cell with every output open"
            verdicts.fail("clock", f"{kind} {name} ({master}) has "
                                   + ", ".join(f"{pin} on clock net {pins[pin]}" for pin in on_clock))
    verdicts.close("clock", f"{len(clock_nets)} clock nets traced from {' and '.join(CLOCK_PORTS)}, "
                            f"no spare and no cell with every output open on any of them")


def check_distance(verdicts, netlist_spares, layout, layout_spares, rows, library, limit):
    components = layout["components"]

    # Spares of the netlist and of the layout
    only_netlist = sorted(set(netlist_spares.spares) - set(layout_spares.spares))
    only_layout = sorted(set(layout_spares.spares) - set(netlist_spares.spares))
    if only_netlist:
        verdicts.fail("distance", f"{len(only_netlist)} spares of the netlist are no spares of the DEF, "
                                  f"first {first(only_netlist)}")
    if only_layout:
        verdicts.fail("distance", f"{len(only_layout)} spares of the DEF are no spares of the netlist, "
                                  f"first {first(only_layout)}")
    unplaced = sorted(name for name in layout_spares.spares if components[name][1] is None)
    if unplaced:
        verdicts.fail("distance", f"{len(unplaced)} spares are not placed, first {first(unplaced)}")

    # Table groups against the layout's groups
    table_groups = {}
    for row in rows:
        table_groups.setdefault(row["group"], []).append(row)
    matched = set()
    for group, members in sorted(table_groups.items()):
        missing = [row["cell"] for row in members if row["cell"] not in components]
        if missing:
            verdicts.fail("distance", f"group {group} of the spare table is not in the layout: {len(missing)} of "
                                      f"its {len(members)} cells are missing, first {missing[0]}")
            continue
        moved = []
        for row in members:
            master, x, y, orient = components[row["cell"]]
            if master != row["master"] or orient != row["orient"] or x is None \
                    or abs(x - row["x"]) > PLACE_TOLERANCE or abs(y - row["y"]) > PLACE_TOLERANCE:
                moved.append(f"{row['cell']} is {describe(components[row['cell']])}, the table has "
                             f"{describe((row['master'], row['x'], row['y'], row['orient']))}")
        for text in moved[:3]:
            verdicts.fail("distance", f"group {group}: {text}")
        ties = {row["cell"] for row in members if library.tie(row["master"])}
        cells = {row["cell"] for row in members} - ties
        nets = {row["net"] for row in members}
        layout_nets = {layout_spares.group_of(name) for name in cells}
        if any(name not in layout_spares.spares for name in cells) or len(layout_nets) != 1:
            loose = sorted(name for name in cells if name not in layout_spares.spares)
            verdicts.fail("distance", f"group {group}: " + (f"{first(loose)} are no spares in the layout"
                                                            if loose else f"its spares are on {len(layout_nets)} "
                                                                          f"groups of the layout"))
            continue
        net = layout_nets.pop()
        matched.add(net)
        members_there = set(layout_spares.groups[net])
        ties_there = set(layout_spares.group_ties(net))
        if members_there != cells or ties_there != ties:
            verdicts.fail("distance", f"group {group}: the table lists {len(cells)} spares and {len(ties)} tie cells, "
                                      f"its group in the layout has {len(members_there)} and {len(ties_there)}")
        if nets != set(layout_spares.group_nets[net]):
            verdicts.fail("distance", f"group {group}: the table names tie net {first(sorted(nets))}, "
                                      f"the layout {first(layout_spares.group_nets[net])}")
    strays = sorted(set(layout_spares.groups) - matched)
    if strays:
        verdicts.fail("distance", f"{len(strays)} spare groups of the layout are not in the spare table, on tie "
                                  f"nets {first(strays)}")

    # Every logic cell near a spare of every type
    types = sorted({master for master in layout_spares.spares.values()} |
                   {row["master"] for row in rows if not library.tie(row["master"])})
    left_out = set(layout_spares.spares) | set(layout_spares.spare_ties)
    logic = []
    for name, (master, x, y, orient) in components.items():
        if x is None or name in left_out or library.physical(master) or library.tie(master) \
                or library.macro(master):
            continue
        logic.append((name, centre(library, (master, x, y, orient))))
    if not logic:
        verdicts.fail("distance", "no placed logic cell in the layout")
    worst = (0.0, None, None)
    far = {}
    for master in types:
        points = [centre(library, components[name]) + (name,) for name, spare_master in layout_spares.spares.items()
                  if spare_master == master and components[name][1] is not None]
        if not points:
            verdicts.fail("distance", f"no spare of type {master} in the layout")
            continue
        index = Nearest(points)
        for name, (x, y) in logic:
            distance, _ = index.query(x, y)
            if distance > worst[0]:
                worst = (distance, name, master)
            if distance > limit:
                far.setdefault(master, []).append(name)
    for master, names in sorted(far.items()):
        verdicts.fail("distance", f"{len(names)} logic cells lie more than {limit:g} um from the nearest "
                                  f"{master}, first {names[0]}")
    print(f"distance: largest {worst[0]:.2f} um, from {worst[1]} to the nearest {worst[2]} (limit {limit:g} um), "
          f"{len(logic)} logic cells and {len(types)} spare types")
    kinds = {}
    for members in table_groups.values():
        kinds[members[0]["kind"]] = kinds.get(members[0]["kind"], 0) + 1
    verdicts.close("distance", f"{len(table_groups)} groups of the spare table in place ("
                               + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
                               + f"), every logic cell within {limit:g} um of a spare of each type")


def check_unchanged(verdicts, release, layout, layout_spares, library):
    old, new = release["components"], layout["components"]

    # Outline and pins
    if release["die"] != layout["die"]:
        verdicts.fail("unchanged", f"die {layout['die']} differs from release 1.2's {release['die']}")
    pins = {design_name: {name: (design["pins"][name], design["pin_places"][name]) for name in design["pins"]}
            for design_name, design in (("release", release), ("layout", layout))}
    if pins["release"] != pins["layout"]:
        changed = sorted(set(pins["release"]) ^ set(pins["layout"]) |
                         {name for name in set(pins["release"]) & set(pins["layout"])
                          if pins["release"][name] != pins["layout"][name]})
        verdicts.fail("unchanged", f"{len(changed)} pins differ from release 1.2's, first {first(changed)}")

    # New cells, each a spare or a spare group's tie cell, and their boxes
    group_cells = set(layout_spares.spares) | set(layout_spares.spare_ties)
    added = sorted(set(new) - set(old))
    others = [name for name in added if name not in group_cells]
    if others:
        verdicts.fail("unchanged", f"{len(others)} new components are neither spares nor tie cells of a spare group, "
                                   f"first {first(f'{name} ({new[name][0]})' for name in others)}")
    rows = {}
    for name in added:
        master, x, y, orient = new[name]
        if x is not None:
            rows.setdefault(round(y, 3), []).append((box(library, master, x, y, orient), name))
    cover_rows = {row: [(cell, name) for cell, name in cells if name in group_cells] for row, cells in rows.items()}

    # Release 1.2's components: kept as they were, or fill under a new cell
    moved = []
    gone = []
    uncovered = []
    removed = 0
    for name, fields in old.items():
        if name in new:
            if new[name] != fields:
                moved.append(name)
            continue
        master, x, y, orient = fields
        if not (library.classes.get(master) == "CORE SPACER" or master.startswith("FILLER")) or x is None:
            gone.append(name)
            continue
        lx, ly, ux, uy = box(library, master, x, y, orient)
        cover = sorted((max(lx, cell[0]), min(ux, cell[2])) for cell, _ in cover_rows.get(round(y, 3), ())
                       if cell[0] < ux and cell[2] > lx)
        reach = lx
        for start, end in cover:
            if start > reach + 1e-6:
                break
            reach = max(reach, end)
        if reach < ux - 1e-6:
            uncovered.append(name)
        else:
            removed += 1
    if moved:
        name = moved[0]
        verdicts.fail("unchanged", f"{len(moved)} components of release 1.2 changed master, place or orientation, "
                                   f"first {name}: {describe(old[name])} in release 1.2, now {describe(new[name])}")
    if gone:
        verdicts.fail("unchanged", f"{len(gone)} components of release 1.2 are gone, first "
                                   f"{first(f'{name} ({old[name][0]})' for name in gone)}")
    if uncovered:
        verdicts.fail("unchanged", f"{len(uncovered)} fillers of release 1.2 are gone but not covered by a spare "
                                   f"group's cells, first {first(uncovered)}")

    # New cells clear of every other component and of the macros
    occupied = {}
    for name, (master, x, y, orient) in new.items():
        if x is None:
            continue
        cell = box(library, master, x, y, orient)
        if library.macro(master):
            occupied.setdefault("macros", []).append((cell, name))
        elif round(y, 3) in rows:
            occupied.setdefault(round(y, 3), []).append((cell, name))
    overlaps = []
    for row, cells in rows.items():
        neighbours = occupied.get(row, []) + occupied.get("macros", [])
        for cell, name in cells:
            for other, other_name in neighbours:
                if other_name != name and cell[0] < other[2] - 1e-6 and cell[2] > other[0] + 1e-6 \
                        and cell[1] < other[3] - 1e-6 and cell[3] > other[1] + 1e-6:
                    overlaps.append(f"{name} on {other_name}")
    if overlaps:
        verdicts.fail("unchanged", f"{len(overlaps)} new cells overlap another component, first {first(overlaps)}")

    # Nets: release 1.2's keep their pins, and the new ones are the spare tie nets
    changed = sorted(net for net, connections in release["nets"].items()
                     if sorted(layout["nets"].get(net, ())) != sorted(connections))
    if changed:
        net = changed[0]
        verdicts.fail("unchanged", f"{len(changed)} nets of release 1.2 lost or changed connections, first {net}: "
                                   f"{len(release['nets'][net])} pins in release 1.2, "
                                   f"{len(layout['nets'].get(net, ()))} now")
    new_nets = sorted(set(layout["nets"]) - set(release["nets"]))
    foreign = [net for net in new_nets if net not in layout_spares.spare_ties.values()]
    if foreign:
        verdicts.fail("unchanged", f"{len(foreign)} new nets are no tie nets of spares, first {first(foreign)}")

    by_type = ", ".join(f"{count} {master}" for master, count in layout_spares.counts().items())
    print(f"unchanged: {len(layout_spares.spares)} spares ({by_type}), {len(layout_spares.spare_ties)} tie cells, "
          f"{len(layout_spares.groups)} groups, {removed} fillers removed, {len(new_nets)} new nets")
    verdicts.close("unchanged", f"{len(old) - removed} components and {len(release['nets'])} nets of release 1.2 "
                                f"as they were, {len(added)} new components all spares and their tie cells")


# Release 1.4: the metal-only ECO on release 1.3's layout

EDIT_HEADER = ["edit", "kind", "cell", "master", "pin", "old_net", "new_net"]
EDIT_KINDS = ("spare", "rewire")


def read_edits(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise spare_cells.SpareError(f"cannot read {path}: {error.strerror}")
    if not lines or not lines[0].startswith("#") or lines[0].lstrip("#").split() != EDIT_HEADER:
        raise spare_cells.SpareError(f"{path}:1: the header is not # {' '.join(EDIT_HEADER)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(EDIT_HEADER) or not all(field.strip() for field in fields) \
                or fields[1] not in EDIT_KINDS:
            raise spare_cells.SpareError(f"{path}:{number}: cannot read {line!r}")
        row = dict(zip(EDIT_HEADER, (field.strip() for field in fields)))
        row["cell"] = spare_cells.plain(row["cell"])
        for side in ("old_net", "new_net"):
            if row[side] != "-":
                row[side] = spare_cells.plain(row[side])
        row["line"] = number
        rows.append(row)
    if not rows:
        raise spare_cells.SpareError(f"{path}: no rows")
    return rows


def pin_nets(design):
    """{cell: {pin: net}} of a DEF, block pins left out."""
    pins = {name: {} for name in design["components"]}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance != "PIN":
                if instance not in pins:
                    raise spare_cells.SpareError(f"net {net} names {instance}, which is no component")
                pins[instance][pin] = net
    return pins


def check_edits(verdicts, edits, table, release, release_pins, library):
    spares = {row["cell"]: row for row in table if not library.tie(row["master"])}
    components = release["components"]

    # Table against release 1.3
    missing = [row["cell"] for row in table if row["cell"] not in components
               or components[row["cell"]][0] != row["master"]]
    if missing:
        verdicts.fail("edits", f"{len(missing)} cells of the spare table are not in release 1.3's DEF with their "
                               f"master, first {first(missing)}")

    # Each row on a cell of release 1.3, spares only under kind spare
    for row in edits:
        where = f"line {row['line']}, {row['cell']} {row['pin']}"
        if row["cell"] not in components:
            verdicts.fail("edits", f"{where}: no such cell in release 1.3")
            continue
        master = components[row["cell"]][0]
        if master != row["master"]:
            verdicts.fail("edits", f"{where}: master {row['master']}, release 1.3 has {master}")
        elif not library.known(master):
            verdicts.fail("edits", f"{where}: {master} is not in the LEF")
        elif row["pin"] not in library.inputs[master] | library.outputs[master]:
            verdicts.fail("edits", f"{where}: {master} has no signal pin {row['pin']}")
        if row["kind"] == "spare" and row["cell"] not in spares:
            verdicts.fail("edits", f"{where}: a gate on a cell that is not a spare ({master}, edit {row['edit']})")
        if row["kind"] == "rewire" and row["cell"] in spares:
            verdicts.fail("edits", f"{where}: a spare listed as rewire (edit {row['edit']})")
        if row["old_net"] == row["new_net"]:
            verdicts.fail("edits", f"{where}: old and new net are both {row['old_net']}")
        if row["old_net"] != "-" and row["old_net"] != release_pins[row["cell"]].get(row["pin"]):
            verdicts.fail("edits", f"{where}: old net {row['old_net']}, release 1.3 has it on "
                                   f"{release_pins[row['cell']].get(row['pin']) or 'no net'}")

    # Every spare under one edit, every pin once
    labels = {}
    pins = {}
    for row in edits:
        if row["kind"] == "spare":
            labels.setdefault(row["cell"], set()).add(row["edit"])
        pins.setdefault((row["cell"], row["pin"]), []).append(row["line"])
    for cell, names in sorted(labels.items()):
        if len(names) > 1:
            verdicts.fail("edits", f"a spare used twice: {cell} under edits {', '.join(sorted(names))}")
    for (cell, pin), lines in sorted(pins.items()):
        if len(lines) > 1:
            verdicts.fail("edits", ("a spare used twice: " if cell in spares else "")
                                   + f"{cell} {pin} on lines {', '.join(map(str, lines))}")

    used = sorted(cell for cell in labels if cell in spares)
    by_type = {}
    for cell in used:
        by_type[spares[cell]["master"]] = by_type.get(spares[cell]["master"], 0) + 1
    rewired = sum(row["kind"] == "rewire" for row in edits)
    verdicts.close("edits", f"{len(edits)} rows in {len({row['edit'] for row in edits})} edits, {len(used)} spares "
                            f"used (" + ", ".join(f"{count} {master}" for master, count in sorted(by_type.items()))
                   + f"), {rewired} pins of other cells rewired, each spare under one edit and each pin once")
    return set(used)


def check_cells(verdicts, release, layout):
    if release["die"] != layout["die"]:
        verdicts.fail("cells", f"die {layout['die']} differs from release 1.3's {release['die']}")
    pins = {side: {name: (design["pins"][name], design["pin_places"][name]) for name in design["pins"]}
            for side, design in (("release", release), ("layout", layout))}
    if pins["release"] != pins["layout"]:
        changed = sorted(set(pins["release"]) ^ set(pins["layout"]) |
                         {name for name in set(pins["release"]) & set(pins["layout"])
                          if pins["release"][name] != pins["layout"][name]})
        verdicts.fail("cells", f"{len(changed)} block pins differ from release 1.3's, first {first(changed)}")
    old, new = release["components"], layout["components"]
    added = sorted(set(new) - set(old))
    gone = sorted(set(old) - set(new))
    moved = sorted(name for name in set(old) & set(new) if old[name] != new[name])
    if added:
        verdicts.fail("cells", f"{len(added)} cells are not in release 1.3, first "
                               f"{first(f'{name} ({new[name][0]})' for name in added)}")
    if gone:
        verdicts.fail("cells", f"{len(gone)} cells of release 1.3 are gone, first "
                               f"{first(f'{name} ({old[name][0]})' for name in gone)}")
    if moved:
        name = moved[0]
        verdicts.fail("cells", f"{len(moved)} cells of release 1.3 changed master, place or orientation, first "
                               f"{name}: {describe(old[name])} in release 1.3, now {describe(new[name])}")
    verdicts.close("cells", f"{len(old)} cells of release 1.3 with their masters, places and orientations, "
                            f"no cell added, die and {len(pins['release'])} block pins as they were")


def check_nets(verdicts, edits, release, layout, release_pins, layout_pins, spares, used):
    old, new = release["nets"], layout["nets"]
    changed = {net for net in set(old) | set(new) if sorted(old.get(net, ())) != sorted(new.get(net, ()))}
    listed = {row[side] for row in edits for side in ("old_net", "new_net")} - {"-"}
    unlisted = sorted(changed - listed)
    still = sorted(listed - changed)
    if unlisted:
        verdicts.fail("nets", f"{len(unlisted)} nets changed connections but are not in the edit table, first "
                              f"{first(unlisted)}")
    if still:
        verdicts.fail("nets", f"{len(still)} nets of the edit table kept their connections, first {first(still)}")
    strange = sorted(net for net in set(new) - set(old) if not net.startswith("metal_"))
    if strange:
        verdicts.fail("nets", f"{len(strange)} new nets are not named metal_*, first {first(strange)}")

    # Pin by pin against the rows
    rows = {(row["cell"], row["pin"]): row for row in edits}
    unlisted_pins = []
    missing_spares = {}
    for cell in sorted(set(release_pins) & set(layout_pins)):
        before, after = release_pins[cell], layout_pins[cell]
        for pin in sorted(set(before) | set(after)):
            if before.get(pin) == after.get(pin) or (cell, pin) in rows:
                continue
            text = f"{cell} {pin} on {after.get(pin) or 'no net'}, in release 1.3 on {before.get(pin) or 'no net'}"
            if cell in spares:
                missing_spares.setdefault(cell, []).append(text)
            else:
                unlisted_pins.append(text)
    for cell, texts in sorted(missing_spares.items()):
        verdicts.fail("nets", (f"used spare {cell} has pins moved without a row: " if cell in used else
                               f"a used spare missing from the edit table: ") + first(texts, 2))
    if unlisted_pins:
        verdicts.fail("nets", f"{len(unlisted_pins)} pins changed net without a row, first {first(unlisted_pins, 2)}")
    for row in edits:
        if row["cell"] not in layout_pins:
            continue
        before = release_pins.get(row["cell"], {}).get(row["pin"]) or "-"
        after = layout_pins[row["cell"]].get(row["pin"]) or "-"
        if (before, after) != (row["old_net"], row["new_net"]):
            verdicts.fail("nets", f"line {row['line']}: {row['cell']} {row['pin']} is on {before} in release 1.3 "
                                  f"and on {after} now, the row has {row['old_net']} and {row['new_net']}")
    verdicts.close("nets", f"{len(changed)} nets changed ({len(set(new) - set(old))} new), exactly those of the "
                           f"edit table, and {len(rows)} pins moved as their rows give")
    return set(missing_spares)


def check_netlist(verdicts, netlist, layout_pins, layout, library):
    ports, cells = netlist
    only_netlist = sorted(set(cells) - set(layout_pins))
    only_layout = sorted(set(layout_pins) - set(cells))
    if only_netlist or only_layout:
        verdicts.fail("netlist", f"{len(only_netlist)} cells only in the netlist, {len(only_layout)} only in the DEF, "
                                 f"first {first(only_netlist + only_layout)}")
    differ = []
    for name in sorted(set(cells) & set(layout_pins)):
        master, pins = cells[name]
        if master != layout["components"][name][0]:
            differ.append(f"{name} is {master} in the netlist")
            continue
        nets = {}
        for pin, net in pins.items():
            for bit, bit_net in library.bits(master, pin, net):
                if bit_net and not spare_cells.constant(bit_net):
                    nets[bit] = bit_net
        wanted = {pin: net for pin, net in layout_pins[name].items() if pin not in library.supplies[master]}
        if nets != wanted:
            pin = sorted(pin for pin in set(nets) | set(wanted) if nets.get(pin) != wanted.get(pin))[0]
            differ.append(f"{name} {pin} on {nets.get(pin) or 'no net'} in the netlist, "
                          f"{wanted.get(pin) or 'no net'} in the DEF")
    if differ:
        verdicts.fail("netlist", f"{len(differ)} cells connect otherwise than in the DEF, first {first(differ, 2)}")
    verdicts.close("netlist", f"{len(cells)} cells of the netlist on the DEF's nets, pin by pin")


def check_spare_ties(verdicts, table, layout, layout_pins, used, edits, library):
    nets = layout["nets"]
    rows = {(row["cell"], row["pin"]) for row in edits}
    groups = {}
    for row in table:
        groups.setdefault(row["net"], set()).add(row["cell"])
    ties = {row["net"]: row["cell"] for row in table if library.tie(row["master"])}
    count = 0
    for row in table:
        cell, master = row["cell"], row["master"]
        if library.tie(master) or cell not in layout_pins:
            continue
        count += 1
        pins = layout_pins[cell]
        state = "used" if cell in used else "unused"
        for pin in sorted(library.inputs[master]):
            if (cell, pin) not in rows and pins.get(pin) != row["net"]:
                verdicts.fail("ties", f"{state} spare {cell} ({master}) has {pin} on {pins.get(pin) or 'no net'}, "
                                      f"not on its tie net {row['net']}")
        for pin in sorted(library.outputs[master]):
            net = pins.get(pin)
            if (cell, pin) not in rows and net and len(nets.get(net, ())) > 1:
                verdicts.fail("ties", f"{state} spare {cell} ({master}) drives {net} from {pin}")

    # Tie nets feed their own group only
    for net, tie in sorted(ties.items()):
        connections = nets.get(net, ())
        strays = [f"{instance} {pin}" for instance, pin in connections if instance not in groups[net]]
        if not any(instance == tie for instance, _ in connections):
            strays.append(f"no pin of its tie cell {tie}")
        if strays:
            verdicts.fail("ties", f"tie net {net} has {first(strays)}, which are no cells of its group")
    verdicts.close("ties", f"{count - len(used)} spares left with every input on their tie net and every output "
                           f"open, {len(used)} used with the pins of no row as they were, {len(ties)} tie nets "
                           f"feeding their own groups only")


def check_left(verdicts, layout, table, used, library, limit):
    components = layout["components"]
    group_cells = {row["cell"] for row in table}
    spares = {row["cell"]: row["master"] for row in table if not library.tie(row["master"])}
    logic = []
    for name, (master, x, y, orient) in components.items():
        if x is None or name in group_cells or library.physical(master) or library.tie(master) \
                or library.macro(master):
            continue
        logic.append((name, centre(library, (master, x, y, orient))))
    if not logic:
        verdicts.fail("distance", "no placed logic cell in the layout")
    figures = []
    for master in sorted(set(spares.values())):
        points = [centre(library, components[name]) + (name,) for name, spare in spares.items()
                  if spare == master and name not in used and components.get(name, (None, None))[1] is not None]
        total = sum(spare == master for spare in spares.values())
        if not points:
            verdicts.fail("distance", f"no spare of type {master} left")
            continue
        index = Nearest(points)
        worst = (0.0, None)
        far = []
        for name, (x, y) in logic:
            distance, _ = index.query(x, y)
            if distance > worst[0]:
                worst = (distance, name)
            if distance > limit:
                far.append(name)
        print(f"distance: {master}: largest {worst[0]:.2f} um, from {worst[1]}, {len(points)} of {total} left")
        figures.append(worst[0])
        if far:
            verdicts.fail("distance", f"{len(far)} logic cells lie more than {limit:g} um from the nearest "
                                      f"{master} left, first {far[0]}")
    verdicts.close("distance", f"every one of {len(logic)} logic cells within {limit:g} um of a spare left of each "
                               f"of {len(figures)} types, largest {max(figures, default=0.0):.2f} um")


def check_metal(arguments):
    print(f"spare_check: {arguments.netlist}, {arguments.layout} against release 1.3's {arguments.release_def}, "
          f"table {arguments.table}, edits {arguments.edits}")
    try:
        for path in (arguments.netlist, arguments.layout, arguments.release_def, arguments.table, arguments.edits):
            if not os.path.isfile(path):
                raise spare_cells.SpareError(f"{path} is missing")
        library = spare_cells.Library(spare_cells.lef_paths(arguments.platform))
        table = read_table(arguments.table)
        edits = read_edits(arguments.edits)
        netlist = spare_cells.read_netlist(arguments.netlist)
        netlist_spares = spare_cells.Spares(netlist[1], library, netlist[0])
        layout = spare_cells.read_def(arguments.layout)
        release = spare_cells.read_def(arguments.release_def)
        layout_pins = pin_nets(layout)
        release_pins = pin_nets(release)
    except spare_cells.SpareError as error:
        print(f"spare_check: FAIL: {error}")
        return 1
    print(f"spare_check: netlist {netlist_spares.summary()}")

    verdicts = Verdicts()
    try:
        used = check_edits(verdicts, edits, table, release, release_pins, library)
        check_cells(verdicts, release, layout)
        # A spare wired without a row is no spare left either
        touched = check_nets(verdicts, edits, release, layout, release_pins, layout_pins,
                             {row["cell"] for row in table if not library.tie(row["master"])}, used)
        check_netlist(verdicts, netlist, layout_pins, layout, library)
        check_spare_ties(verdicts, table, layout, layout_pins, used, edits, library)
        check_clock(verdicts, netlist_spares, library)
        check_left(verdicts, layout, table, used | touched, library, arguments.limit)
    except (spare_cells.SpareError, KeyError) as error:
        verdicts.fail("spare_check", f"the checks stopped on {type(error).__name__} {error}")
    if verdicts.failures:
        print(f"spare_check: FAIL ({', '.join(verdicts.failures)})")
        return 1
    print("spare_check: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist with the spares")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF with the spares")
    parser.add_argument("--release-def", required=True, help="final DEF of the release that the spares were added to, "
                                                              "or with --edits the one the ECO was made on")
    parser.add_argument("--table", required=True, help="spare table, one row a placed spare or tie cell")
    parser.add_argument("--edits", help="edit table of a metal-only ECO that uses the spares of --release-def")
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--limit", type=float, default=20.0,
                        help="largest distance in um from a logic cell to the nearest spare of each type")
    arguments = parser.parse_args()
    if arguments.edits:
        return check_metal(arguments)

    print(f"spare_check: {arguments.netlist}, {arguments.layout} against {arguments.release_def}, "
          f"table {arguments.table}")
    try:
        for path in (arguments.netlist, arguments.layout, arguments.release_def, arguments.table):
            if not os.path.isfile(path):
                raise spare_cells.SpareError(f"{path} is missing")
        library = spare_cells.Library(spare_cells.lef_paths(arguments.platform))
        rows = read_table(arguments.table)
        netlist_spares = spare_cells.from_netlist(arguments.netlist, library)
        layout = spare_cells.read_def(arguments.layout)
        layout_spares = spare_cells.from_def(layout, library)
        release = spare_cells.read_def(arguments.release_def)
    except spare_cells.SpareError as error:
        print(f"spare_check: FAIL: {error}")
        return 1
    print(f"spare_check: netlist {netlist_spares.summary()}")
    print(f"spare_check: layout {layout_spares.summary()}")

    verdicts = Verdicts()
    check_ties(verdicts, netlist_spares)
    check_clock(verdicts, netlist_spares, library)
    check_distance(verdicts, netlist_spares, layout, layout_spares, rows, library, arguments.limit)
    check_unchanged(verdicts, release, layout, layout_spares, library)
    if verdicts.failures:
        print(f"spare_check: FAIL ({', '.join(verdicts.failures)})")
        return 1
    print("spare_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
