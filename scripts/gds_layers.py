#!/usr/bin/env python3
"""Layers changed in the top cell between two GDS files of the block, which may differ only in its wiring."""

import argparse
import hashlib
import json
import os
import re
import sys
import time

import klayout.db as db


class GdsError(Exception):
    pass


def first(items, count=3):
    items = list(items)
    more = f" and {len(items) - count} more" if len(items) > count else ""
    return ", ".join(str(item) for item in items[:count]) + more


# Kit layers

def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise GdsError(f"cannot read {path}: {error.strerror}")


class Layers:
    """Names of the kit's GDS layers, and the layer numbers of its metal stack from the
    lowest routing layer up, as the technology file, its layer properties and its LEF give them."""

    def __init__(self, platform):
        technology_path = os.path.join(platform, "KLayout", "asap7.lyt")
        technology = read_text(technology_path)

        # DEF layer map: 'M1 : 19/0', 'M1.PIN : 19/251', ...
        lefdef = re.search(r"<lefdef>(.*?)</lefdef>", technology, re.S)
        mapping = lefdef and re.search(r"<layer-map>layer_map\((.*?)\)</layer-map>", lefdef.group(1), re.S)
        if not mapping:
            raise GdsError(f"{technology_path}: no layer map for LEF/DEF")
        self.mapped = {}
        for entry in re.findall(r"'([^']*)'", mapping.group(1)):
            match = re.fullmatch(r"\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*", entry)
            if not match:
                raise GdsError(f"{technology_path}: cannot read layer map entry {entry!r}")
            self.mapped[(int(match.group(2)), int(match.group(3)))] = match.group(1)
        if not self.mapped:
            raise GdsError(f"{technology_path}: the layer map is empty")

        # Display names: '19   / 0     M1 drawing'
        properties_path = os.path.join(platform, "KLayout", "asap7.lyp")
        self.named = {}
        for block in re.findall(r"<properties>(.*?)</properties>", read_text(properties_path), re.S):
            source = re.search(r"<source>\s*(\d+)/(\d+)(?:@\d+)?\s*</source>", block)
            name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+(.*?)\s*</name>", block)
            if source and name:
                self.named[(int(source.group(1)), int(source.group(2)))] = name.group(1)
        if not self.named:
            raise GdsError(f"{properties_path}: no named layer")

        # Metal stack: routing and cut layers of the technology LEF from the
        # first routing layer up, in the order the LEF lists them
        lef_files = re.findall(r"<lef-files>\s*(.*?)\s*</lef-files>", lefdef.group(1))
        if len(lef_files) != 1:
            raise GdsError(f"{technology_path}: {len(lef_files)} LEF files named for LEF/DEF, expected 1")
        flow_home = os.path.dirname(os.path.dirname(os.path.abspath(platform)))
        lef_path = os.path.normpath(os.path.join(flow_home, lef_files[0]))
        stack = []
        layer = None
        for line in read_text(lef_path).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = None
            elif layer and words[:1] == ["TYPE"] and len(words) >= 2:
                if words[1] == "ROUTING" or (words[1] == "CUT" and stack):
                    stack.append(layer)
                layer = None
        if not stack:
            raise GdsError(f"{lef_path}: no routing layer")
        self.lowest = stack[0]
        self.stack = stack
        numbers = {}
        for (number, _), name in self.mapped.items():
            if name.split(".")[0] in stack:
                numbers[number] = name.split(".")[0]
        missing = [name for name in stack if name not in numbers.values()]
        self.metal = set(numbers)
        self.unmapped_stack = missing

    def name(self, number, datatype):
        return self.named.get((number, datatype)) or self.mapped.get((number, datatype))

    def in_stack(self, number):
        return number in self.metal


# Layouts

def read_layout(path):
    if not os.path.isfile(path):
        raise GdsError(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise GdsError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise GdsError(f"{path} has {len(tops)} top cells, not 1")
    return layout


def via_cells(layout, layers):
    """Cells without instances whose every shape is on the metal stack, as the DEF reader writes vias."""
    stack_indexes = [index for index in layout.layer_indexes() if layers.in_stack(layout.get_info(index).layer)]
    other_indexes = [index for index in layout.layer_indexes() if index not in stack_indexes]
    cells = set()
    for cell in layout.each_cell():
        if cell.child_instances() or cell.is_top():
            continue
        if any(not cell.shapes(index).is_empty() for index in other_indexes):
            continue
        if any(not cell.shapes(index).is_empty() for index in stack_indexes):
            cells.add(cell.cell_index())
    return cells


def polygon(item):
    if isinstance(item, db.Path):
        return item.polygon()
    if isinstance(item, db.Box):
        return db.Polygon(item)
    return item


class Changes:
    """Shapes of the top cell in one file only, by layer, with the via instances spread into their shapes."""

    def __init__(self, before, after, layers):
        self.layouts = {"before": before, "after": after}
        self.layers = layers
        self.vias = {"before": via_cells(before, layers), "after": via_cells(after, layers)}
        self.top = before.top_cell().name
        self.regions = {}
        self.counts = {}
        self.nets = {"before": set(), "after": set()}
        self.unnamed = 0
        self.cells = []
        self.one_side = []
        self.instances = []
        self.errors = []
        self.cell = None
        self.layer = None

    def shape(self, side, polygon):
        key = (self.layer.layer, self.layer.datatype)
        self.counts.setdefault(key, {"before": 0, "after": 0})[side] += 1
        region = self.regions.setdefault(key, {"before": db.Region(), "after": db.Region()})[side]
        if polygon is not None:
            region.insert(polygon)

    def on_shape(self, side, polygon, property_id):
        if self.cell != self.top:
            self.cells.append(self.cell)
            return
        self.shape(side, polygon)
        # the DEF reader puts each wire's net name in property 1
        net = db.Layout.properties_hash(property_id).get(1) if property_id else None
        if net is None:
            self.unnamed += 1
        else:
            self.nets[side].add(str(net))

    def on_instance(self, side, array):
        layout = self.layouts[side]
        name = layout.cell(array.cell_index).name
        if self.cell != self.top:
            self.cells.append(self.cell)
        elif array.cell_index not in self.vias[side]:
            self.instances.append(f"{name} {array.trans} in {side} only")
        else:
            via = layout.cell(array.cell_index)
            for index in layout.layer_indexes():
                if via.shapes(index).is_empty():
                    continue
                self.layer = layout.get_info(index)
                for placement in array.each_cplx_trans():
                    for item in via.shapes(index).each():
                        self.shape(side, item.polygon.transformed(placement) if item.polygon else None)

    def compare(self):
        before, after = self.layouts["before"], self.layouts["after"]
        diff = db.LayoutDiff()

        # KLayout passes a handler only as many arguments as it declares, so
        # each event gets a wrapper of its own count.
        def handler(count, action):
            def guarded(*arguments):
                try:
                    action(*arguments)
                except Exception as error:
                    self.errors.append(f"{type(error).__name__}: {error}")
            return (lambda a: guarded(a), lambda a, b: guarded(a, b), lambda a, b, c: guarded(a, b, c))[count - 1]

        def begin_cell(cell_a, cell_b):
            self.cell = (cell_a or cell_b).name

        def begin_layer(info, index_a, index_b):
            self.layer = info

        diff.on_begin_cell = handler(2, begin_cell)
        diff.on_begin_layer = handler(3, begin_layer)
        diff.on_cell_in_a_only = handler(1, lambda cell: self.one_side.append((cell.name, "before")))
        diff.on_cell_in_b_only = handler(1, lambda cell: self.one_side.append((cell.name, "after")))
        diff.on_dbu_differs = handler(2, lambda dbu_a, dbu_b: self.errors.append(f"database units {dbu_a} and {dbu_b}"))
        for side, suffix in (("before", "a"), ("after", "b")):
            for kind in ("polygon", "box", "path"):
                setattr(diff, f"on_{kind}_in_{suffix}_only",
                        handler(2, lambda item, property_id, side=side: self.on_shape(side, polygon(item),
                                                                                        property_id)))
            for kind in ("text", "edge", "edge_pair"):
                setattr(diff, f"on_{kind}_in_{suffix}_only",
                        handler(2, lambda item, property_id, side=side: self.on_shape(side, None, property_id)))
            setattr(diff, f"on_instance_in_{suffix}_only",
                    handler(2, lambda array, property_id, side=side: self.on_instance(side, array)))

        # Without Verbose the diff reports no single shape or instance
        same = diff.compare(before, after, db.LayoutDiff.Verbose | db.LayoutDiff.DontSummarizeMissingLayers
                            | db.LayoutDiff.NoLayerNames)
        if not same and not (self.counts or self.cells or self.one_side or self.instances or self.errors):
            self.errors.append("the files differ, but no difference was reported")

        # Cells in one file only: vias may come and go with the wiring
        self.via_changes = sorted(name for name, side in self.one_side
                                  if self.layouts[side].cell(name).cell_index() in self.vias[side])
        self.cells.extend(f"{name} ({side} only)" for name, side in self.one_side if name not in self.via_changes)
        self.cells = sorted(set(self.cells))


def edited_nets(path):
    """Nets of an edit table: every old and new net but '-'."""
    lines = read_text(path).splitlines()
    if not lines or not lines[0].startswith("#") or "old_net" not in lines[0].split() \
            or "new_net" not in lines[0].split():
        raise GdsError(f"{path}:1: no header with old_net and new_net")
    header = lines[0].lstrip("#").split()
    nets = set()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise GdsError(f"{path}:{number}: cannot read {line!r}")
        row = dict(zip(header, (field.strip() for field in fields)))
        nets.update(net for net in (row["old_net"], row["new_net"]) if net != "-")
    if not nets:
        raise GdsError(f"{path}: no rows")
    return nets


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS of the release the ECO starts from")
    parser.add_argument("--after", required=True, help="GDS of the ECO")
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--edits", help="edit table whose changed nets are the only ones whose wires may change")
    parser.add_argument("--report", help="JSON of the changed layers")
    arguments = parser.parse_args()

    started = time.time()
    print(f"gds_layers: {arguments.after} against {arguments.before}")
    try:
        layers = Layers(arguments.platform)
        allowed = edited_nets(arguments.edits) if arguments.edits else None
        before = read_layout(arguments.before)
        after = read_layout(arguments.after)
        if before.top_cell().name != after.top_cell().name:
            raise GdsError(f"top cell {after.top_cell().name} differs from {before.top_cell().name}")
        changes = Changes(before, after, layers)
        changes.compare()
    except GdsError as error:
        print(f"gds_layers: FAIL: {error}")
        return 1
    top = changes.top
    print(f"gds_layers: metal stack {' '.join(layers.stack)} from the technology LEF, "
          f"{len(changes.vias['before'])} via cells in the first file, "
          f"{before.top_cell().child_instances()} and {after.top_cell().child_instances()} instances in {top}")

    failures = []
    if layers.unmapped_stack:
        print(f"gds_layers: note: the layer map gives no GDS layer for {first(layers.unmapped_stack)}")
    failures.extend(f"the comparison stopped on {error}" for error in changes.errors[:3])
    if changes.cells:
        failures.append(f"{len(changes.cells)} cells other than {top} differ, first {first(changes.cells)}")
    if changes.instances:
        failures.append(f"{len(changes.instances)} instances of {top} other than vias differ, "
                        f"first {first(changes.instances, 2)}")

    # Changed layers of the top cell
    rows = []
    for (number, datatype), counts in sorted(changes.counts.items()):
        name = layers.name(number, datatype)
        regions = changes.regions[(number, datatype)]
        area = (regions["before"] ^ regions["after"]).area() * before.dbu ** 2
        rows.append({"layer": name or "", "gds": f"{number}/{datatype}", "removed": counts["before"],
                     "added": counts["after"], "area_um2": round(area, 6)})
        if name is None:
            failures.append(f"layer {number}/{datatype} changed in {top} and has no name in the kit's layer files")
        elif not layers.in_stack(number):
            failures.append(f"{name} ({number}/{datatype}) changed in {top} and lies below {layers.lowest} "
                            f"or outside the metal stack")

    # Layers the kit cannot name are noted even when unchanged
    for layout, side in ((before, "before"), (after, "after")):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if layers.name(info.layer, info.datatype) is None and not layout.top_cell().shapes(index).is_empty():
                print(f"gds_layers: note: {info.layer}/{info.datatype} has "
                      f"{layout.top_cell().shapes(index).size()} shapes in {top} of the {side} file and no name "
                      f"in the kit's layer files")

    if rows:
        print(f"{'layer':<16} {'gds':<8} {'removed':>8} {'added':>8} {'area um2':>12}")
        for row in rows:
            print(f"{row['layer'] or '?':<16} {row['gds']:<8} {row['removed']:>8} {row['added']:>8} "
                  f"{row['area_um2']:>12.4f}")
    wired = sorted(changes.nets["before"] | changes.nets["after"])
    if wired or changes.unnamed:
        print(f"gds_layers: changed wires on {len(wired)} nets" + (f", first {first(wired, 5)}" if wired else "")
              + f", and {changes.unnamed} changed shapes without a net name")
    if allowed is None:
        print("gds_layers: note: no edit table given, so the nets of the changed wires are not checked")
    else:
        outside = [net for net in wired if net not in allowed]
        if outside:
            failures.append(f"wires of {len(outside)} nets outside the edit table changed, first {first(outside)}")
    if changes.via_changes:
        print(f"gds_layers: {len(changes.via_changes)} via cells in one file only, first {first(changes.via_changes)}")

    result = "FAIL" if failures else "PASS"
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as handle:
            json.dump({"before": arguments.before, "after": arguments.after, "before_sha256": digest(arguments.before),
                       "after_sha256": digest(arguments.after), "top": top, "layers": rows,
                       "nets": wired, "unnamed_shapes": changes.unnamed,
                       "via_cells_one_side": changes.via_changes, "failures": failures, "result": result},
                      handle, indent=1)
            handle.write("\n")
    for failure in failures:
        print(f"gds_layers: FAIL: {failure}")
    if failures:
        return 1
    names = ", ".join(row["layer"] for row in rows)
    print(f"gds_layers: PASS: " + (f"{len(rows)} layers changed in {top} ({names}), all in the metal stack"
                                    if rows else "no layer changed")
          + f", every other cell and every instance but vias as before ({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"gds_layers: FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
