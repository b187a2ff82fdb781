#!/usr/bin/env python3
"""Release 1.4's edits, mapped onto release 1.3's spare cells."""

import argparse
import bisect
import json
import math
import re
import sys
from collections import defaultdict

import logic_sim

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True, help="release 1.3's final DEF")
parser.add_argument("--netlist", required=True, help="release 1.3's final netlist")
parser.add_argument("--spare-table", required=True)
parser.add_argument("--diff", required=True, help="the changed registers, from metal_diff.py")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--reach", type=float, default=20.0, help="largest distance to a spare left of each type, um")
parser.add_argument("--table", required=True, help="edit table to write")
parser.add_argument("--tcl", required=True, help="the edits as Tcl lists for the edit stage")
parser.add_argument("--report", required=True)
args = parser.parse_args()


def fail(message):
    print(f"metal map: FAIL: {message}")
    sys.exit(1)


# The changes this script makes, and the registers they belong to
EXPECTED_CHANGED = {"u_regs.rdata_q[0]$_SDFFE_PP0P_", "u_regs.rdata_q[5]$_SDFFE_PP0P_"}
EXPECTED_ADDED = {"u_regs.stall_q$_SDFFE_PP0P_"}
diff = json.load(open(args.diff))
changed = {entry["register"] for entry in diff["changed"]}
added = {entry["register"] for entry in diff["added"]}
if changed != EXPECTED_CHANGED or added != EXPECTED_ADDED:
    fail(f"the edits cover {sorted(EXPECTED_CHANGED)} and add {sorted(EXPECTED_ADDED)}, but the netlists differ in "
         f"{sorted(changed)} and add {sorted(added)}")

SUFFIX = "_ASAP7_75t_R"
KINDS = {"flop": "SDFHx1", "xor": "XOR2xp5", "buf": "BUFx4f", "aoi": "AOI22xp5", "oai": "OAI22xp5",
         "inv": "INVx2", "nand": "NAND2xp5", "nor": "NOR2xp33"}
OUTPUTS = {"SDFHx1": "QN"}

# Cell views
masters = {}
for path in args.lef:
    text = open(path).read()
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

# Layout of release 1.3
text = open(args.def_file).read()


def section(name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        fail(f"{args.def_file} has no {name} section")
    return match.group(1)


def plain(name):
    return name.replace("\\", "")


m2_tracks = set()
for match in re.finditer(r"^TRACKS Y (\d+) DO (\d+) STEP (\d+) LAYER M2 ;", text, re.M):
    start, count, step = map(int, match.groups())
    m2_tracks.update(start + index * step for index in range(count))
if not m2_tracks:
    fail("no M2 tracks")
m2_tracks = sorted(m2_tracks)

components = {}
for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section("COMPONENTS"), re.M | re.S):
    name, master, rest = match.groups()
    place = re.search(r"\+ (PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", rest)
    if not place:
        fail(f"component {name} has no place")
    if master not in masters:
        fail(f"component {name}: {master} is in no LEF given")
    components[plain(name)] = (master, int(place.group(2)), int(place.group(3)), place.group(4))


def centre(name):
    master, x, y, _ = components[name]
    return (x + masters[master]["width"] / 2) / 1000, (y + masters[master]["height"] / 2) / 1000


# M2 wires, vias and patches by track, with their nets
m2_spans = defaultdict(list)
BUCKET = 2000
for net in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section("NETS"), re.M | re.S):
    name, body = net.groups()
    name = plain(name)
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
        if layer == "M2" or (layer == "M1" and tail.startswith("VIA12")):
            if layer == "M2" and tail.startswith("RECT"):
                dx1, dy1, dx2, dy2 = map(int, re.findall(r"-?\d+", tail))
                low, high = x1 + dx1, x1 + dx2
            else:
                low, high = min(x1, x2), max(x1, x2)
            for y in (range(min(y1, y2), max(y1, y2) + 1, 9) if y1 != y2 else [y1]):
                for bucket in range((low - 40) // BUCKET, (high + 40) // BUCKET + 1):
                    m2_spans[(y, bucket)].append((low - 40, high + 40, name))


def pin_access(cell, pin, rerouted):
    """A free M2 track over the pin's M1 shape: no M2 of a net that stays is over it."""
    master, x, y, orient = components[cell]
    height = masters[master]["height"]
    for rect in masters[master]["pins"][pin][1]:
        if rect[0] != "M1":
            continue
        _, left, bottom, right, top = rect
        if orient == "FS":
            bottom, top = height - top, height - bottom
        elif orient != "N":
            fail(f"{cell} has orientation {orient}")
        left, right, bottom, top = x + left, x + right, y + bottom, y + top
        if right - left > top - bottom:
            continue
        middle = (left + right) // 2
        first = bisect.bisect_left(m2_tracks, bottom + 9)
        for track in m2_tracks[first:bisect.bisect_right(m2_tracks, top - 9)]:
            if not any(low <= middle <= high and owner not in rerouted
                       for low, high, owner in m2_spans.get((track, middle // BUCKET), [])):
                return True
    return False


# Spares of release 1.3
spares = {}
groups = defaultdict(dict)
for line in open(args.spare_table):
    if line.startswith("#") or not line.strip():
        continue
    group, kind, cell, master, x, y, orient, tie_net = line.rstrip("\n").split("\t")
    if cell.endswith("_tie0"):
        continue
    if cell not in components or components[cell][0] != master:
        fail(f"spare {cell} ({master}) of the spare table is not in the layout")
    spares[cell] = {"group": group, "master": master, "tie": tie_net}
    groups[group][cell] = master
if not spares:
    fail("no spares in the spare table")

# Tap nets, found by their function
# Nets of the register file's decode are found by simulating every net whose
# support lies within the request registers, the address and the reset, over
# every value of those; a tap must equal its function exactly.
try:
    logic_sim.load()
    netlist = logic_sim.Netlist(args.netlist)
except logic_sim.LogicError as error:
    fail(error)

REGISTERS = ["u_regs.ready_q$_SDFFE_PP0P_", "u_regs.u_req_sync.sync_q$_DFF_P_", "u_regs.ack_q$_SDFFE_PP0P_",
             "u_ring_node.req_write_q$_DFFE_PP_"] + \
            [f"u_ring_node.req_address_q[{bit}]$_DFFE_PP_" for bit in range(8)] + ["u_reset_sync.sync_q$_DFF_PN1_"]
for register in REGISTERS:
    if register not in netlist.cells:
        fail(f"register {register} is not in {args.netlist}")
variables = [f"register {name}" for name in REGISTERS] + ["port rst_n"]
patterns = 1 << len(variables)
values = logic_sim.Values(patterns, 1, {"scan_en": 0, "test_mode": 0})
for index, name in enumerate(variables):
    values.shared[name] = sum(1 << pattern for pattern in range(patterns) if pattern >> index & 1)
full = values.mask
ready, request, acknowledge, write = (values.shared[name] for name in variables[:4])
address = [values.shared[name] for name in variables[4:12]]
reset = values.shared[variables[12]]
read = ready & request & (full ^ acknowledge) & (full ^ write)


def select(value):
    result = full
    for bit in range(8):
        result &= address[bit] if value >> bit & 1 else full ^ address[bit]
    return result


TARGETS = {
    "read": read,
    "read_load_n": full ^ (read & (full ^ reset)),
    "select_id": select(0x00),
    "select_status": select(0x21),
    "reset": reset,
}
inside = set(variables) | {"port scan_en", "port test_mode"}
support = {}


def support_of(net):
    stack = [net]
    order = []
    while stack:
        current = stack.pop()
        if current in support:
            continue
        if current in netlist.assigns:
            order.append((current, [netlist.assigns[current]]))
            stack.append(netlist.assigns[current])
            continue
        if current in netlist.inputs:
            support[current] = frozenset([f"port {current}"])
            continue
        if current not in netlist.driver:
            support[current] = frozenset(["?"])
            continue
        cell, _ = netlist.driver[current]
        master, connections = netlist.cells[cell]
        entry = logic_sim.library.get(master)
        if entry is None:
            support[current] = frozenset(["macro"])
            continue
        if entry["sequential"]:
            support[current] = frozenset([f"register {cell}"])
            continue
        inputs = [other for pin, other in connections.items() if entry["pins"].get(pin, ("",))[0] == "input"]
        order.append((current, inputs))
        stack.extend(inputs)
    for current, inputs in reversed(order):
        if current not in support:
            support[current] = frozenset().union(*(support.get(other, frozenset(["?"])) for other in inputs))
    return support[net]


evaluator = logic_sim.Evaluator(netlist, values)
taps = defaultdict(list)
for net in sorted(netlist.driver):
    if not support_of(net) <= inside:
        continue
    value = evaluator.net(net)
    for name, target in TARGETS.items():
        if value == target:
            taps[name].append(net)
for name in TARGETS:
    if not taps[name]:
        fail(f"no net of release 1.3 is {name}")


loads = defaultdict(list)
for cell, (master, connections) in netlist.cells.items():
    for pin, net in connections.items():
        if net not in netlist.driver or netlist.driver[net] != (cell, pin):
            loads[net].append((cell, pin))


def nearest_tap(name, point):
    def distance(net):
        cells = [netlist.driver[net][0]] + [cell for cell, _ in loads[net]]
        return min(math.dist(point, centre(cell)) for cell in cells if cell in components)
    return min(taps[name], key=distance)


# Fixed points of the edits
def pin_net(cell, pin):
    if cell not in netlist.cells or pin not in netlist.cells[cell][1]:
        fail(f"{cell} has no pin {pin} on a net")
    return netlist.cells[cell][1][pin]


ID_REGISTER = "u_regs.rdata_q[0]$_SDFFE_PP0P_"
STATUS_REGISTER = "u_regs.rdata_q[5]$_SDFFE_PP0P_"
VALID_REGISTER = "u_result.result_valid_q$_SDFF_PP0_"


def driver_of(net, prefix):
    cell, _ = netlist.driver.get(net, (None, None))
    if cell is None or not netlist.cells[cell][0].startswith(prefix):
        fail(f"net {net} is not driven by a {prefix} cell")
    return cell


# Each new term enters through an early input of the gates ahead of the
# register. A gate after them lengthens the path from the access decode and
# the reset, which the router times with test_mode free, by 30 ps at the
# slow corner, and a term that carries the reset by 107 ps. The register's load is ~L = ~(read & ~reset).
# ID: D = ~((A1 | A2) & B), B = P | ~L with P = A1 & A2 & A3 of an AO32, so
# P & ~select_id gives D | (L & select_id). STATUS: the register reads the
# inverse of (~L | A2 | A3) & (B1 | B2 | B3) & (C1 | C2), so A2 and A3 ANDed
# with ~(read & select_status & flag) give D | (L & select_status & flag).
# Neither term needs the reset, because ~L is high in reset. The edited
# netlist is compared with the patched synthesis afterwards, so a wrong
# premise fails there.
def load_n(net):
    if net not in taps["read_load_n"]:
        fail(f"net {net} is not the register file's ~(read & ~reset)")
    return net


id_gate = driver_of(pin_net(ID_REGISTER, "D"), "OAI21")
id_value_gate = driver_of(pin_net(id_gate, "B"), "AO32")
load_n(pin_net(id_value_gate, "B1"))
load_n(pin_net(id_value_gate, "B2"))
id_product = pin_net(id_value_gate, "A1")
status_inverter = driver_of(pin_net(STATUS_REGISTER, "D"), "INV")
status_gate = driver_of(pin_net(status_inverter, "A"), "OA332")
load_n(pin_net(status_gate, "A1"))
status_value = pin_net(status_gate, "A2")
if pin_net(status_gate, "A3") != status_value:
    fail(f"{status_gate} has A2 and A3 on different nets")
valid_n = pin_net(VALID_REGISTER, "QN")
leaf = pin_net(VALID_REGISTER, "CLK")
scan_enable = pin_net(VALID_REGISTER, "SE")
if pin_net("u_result.skid_count[0]$_SDFF_PP0_", "CLK") != leaf:
    fail("result_valid_q and skid_count[0] are on different clock leaves")
ready_loads = loads["result_ready"]
if len(ready_loads) != 1 or not netlist.cells[ready_loads[0][0]][0].startswith("BUF"):
    fail(f"result_ready does not feed exactly one input buffer: {ready_loads}")
ready = pin_net(ready_loads[0][0], "Y")

# The flag joins the chain behind result_valid_q, whose successor is on the same leaf
successors = [(cell, pin) for cell, pin in loads[valid_n] if pin == "SI"]
if len(successors) != 1:
    fail(f"{VALID_REGISTER} drives {len(successors)} scan inputs")
successor = successors[0][0]
if pin_net(successor, "CLK") != leaf:
    fail(f"{successor}, the chain successor of {VALID_REGISTER}, is on another leaf")

# Gates: edit, name, kind, inputs {pin: net}, output net
flag_point = centre(VALID_REGISTER)
GATES = [
    ("id", "id_product_n", "inv", {"A": id_product}, "metal_id_product_n"),
    ("id", "id_product", "nor", {"A": "metal_id_product_n", "B": "select_id"}, "metal_id_product"),
    ("status", "status_read", "nand", {"A": "read", "B": "select_status"}, "metal_status_read_n"),
    ("status", "status_term", "nor", {"A": "metal_flag_n", "B": "metal_status_read_n"}, "metal_status_term"),
    ("status", "status_value_n", "inv", {"A": status_value}, "metal_status_value_n"),
    ("status", "status_value", "nor", {"A": "metal_status_value_n", "B": "metal_status_term"},
     "metal_status_value"),
    ("flag", "flag_ready", "buf", {"A": ready}, "metal_ready"),
    ("flag", "flag_set", "nor", {"A": valid_n, "B": "metal_ready"}, "metal_stall"),
    ("flag", "flag_value", "inv", {"A": "metal_flag_n"}, "metal_flag"),
    ("flag", "flag_hold", "aoi", {"A1": "metal_flag", "A2": "metal_status_read_n",
                                  "B1": "metal_stall", "B2": "metal_stall"}, "metal_flag_hold_n"),
    ("flag", "flag_data", "nor", {"A": "reset", "B": "metal_flag_hold_n"}, "metal_flag_d"),
    ("flag", "flag_register", "flop", {"CLK": leaf, "D": "metal_flag_d", "SE": scan_enable, "SI": valid_n},
     "metal_flag_n"),
]
REWIRES = [
    ("id", id_value_gate, "A1", id_product, "metal_id_product"),
    ("status", status_gate, "A2", status_value, "metal_status_value"),
    ("status", status_gate, "A3", status_value, "metal_status_value"),
    ("scan", successor, "SI", valid_n, "metal_flag_n"),
]
POINTS = {"id": centre(id_value_gate), "status": centre(status_gate), "flag": flag_point}

# Logic cells and their distance to the spares of each type
logic = []
for name, (master, x, y, orient) in components.items():
    kind = masters[master]["class"]
    if name in spares or kind in ("CORE SPACER", "CORE WELLTAP", "CORE TIELOW", "CORE TIEHIGH") \
            or kind.startswith("BLOCK") or kind.startswith("ENDCAP"):
        continue
    logic.append(centre(name))


def largest_distance(master, used):
    points = [centre(cell) for cell, entry in spares.items() if entry["master"] == master and cell not in used]
    if not points:
        return math.inf
    worst = 0.0
    for x, y in logic:
        worst = max(worst, min(math.hypot(x - px, y - py) for px, py in points))
    return worst


# Each gate takes the nearest free spare of its type whose used pins all have
# a free M2 track, among groups that keep the block covered
used = {}
choice = {}
for edit, name, kind, inputs, output in GATES:
    master = KINDS[kind] + SUFFIX
    point = POINTS[edit]
    candidates = sorted((cell for cell, entry in spares.items() if entry["master"] == master and cell not in used),
                        key=lambda cell: math.dist(point, centre(cell)))
    picked = None
    for cell in candidates[:8]:
        rerouted = {spares[cell]["tie"]} | set(inputs.values()) | {output}
        pins = list(inputs) + [OUTPUTS.get(KINDS[kind], "Y")]
        if not all(pin_access(cell, pin, rerouted) for pin in pins):
            print(f"metal map: {name}: {cell} refused, a pin has no free M2 track")
            continue
        if largest_distance(master, set(used) | {cell}) > args.reach:
            print(f"metal map: {name}: {cell} refused, the spares left would not cover the block")
            continue
        picked = cell
        break
    if picked is None:
        fail(f"no spare {master} near {point} for {name}")
    used[picked] = name
    choice[name] = picked

# Tap nets, nearest to the spare that reads them
resolved = {}
for edit, name, kind, inputs, output in GATES:
    point = centre(choice[name])
    for pin, net in inputs.items():
        if net in TARGETS:
            resolved[(name, pin)] = nearest_tap(net, point)
        else:
            resolved[(name, pin)] = net

# Edit table
rows = []
for edit, name, kind, inputs, output in GATES:
    cell = choice[name]
    master = spares[cell]["master"]
    tie = spares[cell]["tie"]
    for pin in inputs:
        rows.append((edit, "spare", cell, master, pin, tie, resolved[(name, pin)]))
    rows.append((edit, "spare", cell, master, OUTPUTS.get(KINDS[kind], "Y"), "-", output))
for edit, cell, pin, old, new in REWIRES:
    rows.append((edit, "rewire", cell, netlist.cells[cell][0], pin, old, new))
with open(args.table, "w") as handle:
    handle.write("# edit\tkind\tcell\tmaster\tpin\told_net\tnew_net\n")
    for row in rows:
        handle.write("\t".join(row) + "\n")

with open(args.tcl, "w") as handle:
    handle.write("# Generated by scripts/metal_map.py: cell pin old_net new_net\n")
    handle.write("set metal_edits {\n")
    for edit, kind, cell, master, pin, old, new in rows:
        handle.write(f"    {{{{{cell}}} {pin} {{{old}}} {{{new}}}}}\n")
    handle.write("}\n")

distances = {KINDS[kind] + SUFFIX: round(largest_distance(KINDS[kind] + SUFFIX, set(used)), 2)
             for kind in KINDS}
report = {
    "gates": [{"edit": edit, "gate": name, "spare": choice[name], "master": KINDS[kind] + SUFFIX,
               "x_um": round(centre(choice[name])[0], 3), "y_um": round(centre(choice[name])[1], 3),
               "distance_um": round(math.dist(POINTS[edit], centre(choice[name])), 2)}
              for edit, name, kind, inputs, output in GATES],
    "rewires": [{"edit": edit, "cell": cell, "pin": pin, "old": old, "new": new} for edit, cell, pin, old, new in REWIRES],
    "taps": {f"{name}/{pin}": net for (name, pin), net in resolved.items()},
    "tap_candidates": {name: len(nets) for name, nets in taps.items()},
    "largest_distance_um": distances,
    "registers": {choice[name]: sorted(EXPECTED_ADDED)[0] for edit, name, kind, inputs, output in GATES if kind == "flop"},
    "changed_nets": sorted(({row[5] for row in rows} | {row[6] for row in rows}) - {"-"}),
}
with open(args.report, "w") as handle:
    json.dump(report, handle, indent=2)
    handle.write("\n")
for gate in report["gates"]:
    print(f"metal map: {gate['gate']:14s} {gate['spare']:18s} {gate['distance_um']:6.2f} um from its edit")
print(f"metal map: {len(rows)} pin edits, {len(report['changed_nets'])} changed nets, largest distance to a spare "
      f"left {max(distances.values()):.2f} um")
