#!/usr/bin/env python3
"""Holds a placed or final layout and the layout settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys

import spare_cells

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# DEF names of the orientations that keep the macro pins on horizontal M4
ALLOWED_ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
# macro pins are on the left edge in R0, so these orientations face them east
PINS_EAST = {"FN", "S"}
PINS_WEST = {"N", "FS"}

FLOP_MASTER = re.compile(r"^(DFF|SDF)")
SCAN_MASTER = re.compile(r"^SDF")
ASYNC_MASTER = re.compile(r"^DFFASR")
# flops with an asynchronous reset, which no scan flop has: the reset synchronizers,
# the ring side's core-reset flag and the two stream handshake flops
RESET_FLOP_NAMES = ["*reset_sync*", "*core_reset*", "tile_shut_q*", "result_open_q*"]
# first stages of the synchronizers, kept out of the chains
SYNCHRONIZER_FIRST = "*meta_q*"
# chains 0 to 6 shift on the core clock, chain 7 on the ring clock
CHAIN_CLOCKS = ["clk"] * 7 + ["ring_clk"]

# The specification's outline, fixed at RTL freeze, and the starting utilization
# that the frozen netlist gave in it. A later netlist may fill the outline less,
# never more. They are fixed here rather than read from the settings, which take
# an override from the environment.
OUTLINE_RATIO = 4.0 / 3.0
FROZEN_DIE = (200.502, 150.390)
FREEZE_UTILIZATION = 53.02

# Gates that synthesis inferred below the root gates are placed beside their
# flops, so that the gated clock and the enable stay short. The distance is
# taken to the mean place of the flops that a gate drives, since the flops of
# one gate can themselves spread over 50 um. A gate left at the die centre
# would stand about 100 um from its flops.
ROOT_GATE = re.compile(r"\.u_icg$")
GATE_MASTER = re.compile(r"^ICG")
GATE_REACH_UM = 15.0

# After the clock tree a gate reaches its flops through these
BUFFER_MASTER = re.compile(r"^(BUF|INV|CKINV|HB)")

# Final layout
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"}
CLOCK_TREE = re.compile(r"^clkbuf_")
# Buffers that placement, the clock tree and hold repair insert, by the router's
# instance names. Any other name counts as a cell of the netlist, so a name
# missing here can only raise the estimate.
INSERTED_BUFFER = re.compile(r"^(clkbuf_|hold\d|scan_hold\d|rebuffer\d|input\d|output\d|load_slew\d)")
# a scan flop whose plain flop of the same drive is in the kit
SCAN_WITH_PLAIN = re.compile(r"^SDF([HL])x([123])_")


class Failures:
    def __init__(self):
        self.messages = []

    def check(self, condition, message):
        if not condition:
            self.messages.append(message)
        return condition


def read_settings(path):
    """Top-level 'set name value' lines of the flow settings, with env_or resolved."""
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
            if not match:
                continue
            name, value = match.groups()
            env = re.match(r"^\[env_or\s+(\w+)\s+(.+)\]$", value)
            if env:
                value = os.environ.get(env.group(1)) or env.group(2)
            values[name] = value.strip("{}")
    return values


def read_lef(paths):
    sizes = {}
    classes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and len(words) >= 2 and words[0] == "CLASS":
                    classes[master] = " ".join(word for word in words[1:] if word != ";")
    return sizes, classes


def def_statements(path, sections):
    """(section, words) for every statement of the given DEF sections, each up to its ';'."""
    section = None
    words = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                head = stripped.split(" ", 1)[0]
                if head in sections and stripped != head:
                    section = head
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            for word in stripped.split():
                if word == ";":
                    yield section, words
                    words = []
                elif word.endswith(";"):
                    words.append(word[:-1])
                    yield section, words
                    words = []
                else:
                    words.append(word)


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "wire_layers": set(), "nets": {}, "pin_nets": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["dbu"] = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[:1] == ["COMPONENTS"]:
                break
    dbu = design["dbu"]
    design["die"] = [value / dbu for value in design["die"]]

    for section, words in def_statements(path, ("COMPONENTS", "PINS", "BLOCKAGES", "NETS")):
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            component = {"master": master, "location": None, "orient": None, "halo": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    component["location"] = (float(words[index + 2]) / dbu, float(words[index + 3]) / dbu)
                    component["orient"] = words[index + 5]
                elif word == "HALO":
                    component["halo"] = [float(value) / dbu for value in words[index + 1:index + 5]]
            design["components"][name] = component

        elif section == "PINS":
            pin = {"name": words[1], "use": "SIGNAL", "layer": None, "location": None, "direction": None}
            for index, word in enumerate(words):
                if word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1].lower()
                elif word == "LAYER" and pin["layer"] is None:
                    pin["layer"] = words[index + 1]
                elif word in ("PLACED", "FIXED", "COVER") and pin["location"] is None:
                    pin["location"] = (float(words[index + 2]) / dbu, float(words[index + 3]) / dbu)
            design["pins"][pin["name"]] = pin

        elif section == "BLOCKAGES":
            if words[1] != "PLACEMENT" or "RECT" not in words:
                continue
            at = words.index("RECT")
            numbers = [float(word) / dbu for word in words[at + 1:] if re.match(r"^-?\d+$", word)]
            design["blockages"].append(numbers[:4])

        elif section == "NETS":
            # connections come before the first '+', wires after it
            connections = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                instance, pin = words[index + 1].replace("\\", ""), words[index + 2]
                connections.append((instance, pin))
                if pin in ("Y", "GCLK"):
                    design["pin_nets"][(instance, pin)] = words[1]
                index = words.index(")", index) + 1
            design["nets"][words[1]] = connections
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                    design["wire_layers"].add(words[index + 1])
    return design


def clock_sinks(net, design, masters):
    """Clock pins on a net and on the nets of the buffers and inverters it feeds."""
    sinks = []
    pending = [net]
    seen = {net}
    while pending:
        for instance, pin in design["nets"].get(pending.pop(), []):
            master = masters.get(instance, "")
            if pin == "CLK" and not GATE_MASTER.match(master):
                sinks.append(instance)
            elif pin == "A" and BUFFER_MASTER.match(master):
                output = design["pin_nets"].get((instance, "Y"))
                if output and output not in seen:
                    seen.add(output)
                    pending.append(output)
    return sinks


def final_utilization(components, sizes, classes, core_area, spares=()):
    """The final layout's fill and the synthesized netlist's share of it, both in % of the core."""
    areas = {"layout": 0.0, "inserted": 0.0, "scan": 0.0, "spare": 0.0}
    counts = {"inserted": 0, "scan": 0, "spare": 0}
    unknown = set()
    for name, component in components.items():
        master = component["master"]
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if classes.get(master) in PHYSICAL_CLASSES:
            continue
        areas["layout"] += width * height
        if name.replace("\\", "") in spares:
            areas["spare"] += width * height
            counts["spare"] += 1
            continue
        if INSERTED_BUFFER.match(name):
            areas["inserted"] += width * height
            counts["inserted"] += 1
            continue
        plain = SCAN_WITH_PLAIN.sub(r"DFF\1QNx\2_", master)
        if plain != master and plain in sizes:
            areas["scan"] += width * height - sizes[plain][0] * sizes[plain][1]
            counts["scan"] += 1
    netlist = areas["layout"] - areas["inserted"] - areas["scan"] - areas["spare"]
    return 100.0 * areas["layout"] / core_area, 100.0 * netlist / core_area, areas, counts, unknown


def layer_number(name):
    match = re.match(r"^M(\d+)$", name or "")
    return int(match.group(1)) if match else None


def bank_index(name):
    match = re.search(r"(?:\\?\[|_)(\d+)(?:\\?\]|\.|/|$)", name)
    return int(match.group(1)) if match else None


def covered(box, blockages):
    lx, ly, ux, uy = box
    area = max(ux - lx, 0.0) * max(uy - ly, 0.0)
    if area == 0.0:
        return 1.0
    overlap = 0.0
    for blx, bly, bux, buy in blockages:
        width = min(ux, bux) - max(lx, blx)
        height = min(uy, buy) - max(ly, bly)
        if width > 0 and height > 0:
            overlap += width * height
    return min(overlap / area, 1.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=(
        "A final layout (after the clock tree, routed and filled) is checked for the same targets. "
        "Its clock gates are followed through the tree's buffers to their flops, and its chains are "
        "those of the final netlist. It has no floorplan of its own, so the starting utilization is "
        "estimated from it: fill, tap and antenna cells (by their LEF class) and the buffers that "
        "placement, the clock tree and hold repair inserted (by instance name) are left out, and every "
        "scan flop counts as the plain flop of the same drive."))
    parser.add_argument("--placed", "--layout", dest="placed", metavar="DEF",
                        default=os.path.join(PROJECT, "build/pnr/4_placed.def"),
                        help="the layout, placed (4_placed.def, the default) or final (6_final.def)")
    parser.add_argument("--mode", choices=("auto", "placed", "final"), default="auto",
                        help="auto (the default) takes a layout with fill cells or clock-tree buffers "
                             "(clkbuf_*) as final")
    parser.add_argument("--floorplan", default=None, metavar="DEF",
                        help="the floorplan that gives a placed layout's starting utilization "
                             "(default build/pnr/1_floorplan.def), refused with a final layout")
    parser.add_argument("--settings", default=os.path.join(PROJECT, "flow/settings.tcl"))
    parser.add_argument("--chains", default=None,
                        help="chain table, by default build/pnr/scan_chains.tsv for a placed layout "
                             "and build/pnr/scan_chains_cts.tsv for a final one")
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    arguments = parser.parse_args()

    for path in (arguments.placed, arguments.settings):
        if not os.path.isfile(path):
            print(f"check_floorplan: FAIL: {path} is missing")
            return 1

    settings = read_settings(arguments.settings)
    lef_dir = os.path.join(arguments.platform, "lef")
    sizes, classes = read_lef([os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))
                               if re.match(r"^(asap7sc7p5t_28_(R|L|SL)_1x_220121a|fakeram_256x64)\.lef$", name)])
    placed = read_def(arguments.placed)
    failures = Failures()

    # Spares, told by their connections
    try:
        library = spare_cells.Library(spare_cells.lef_paths(arguments.platform))
        cells, ports = spare_cells.cells_from_nets(
            {name.replace("\\", ""): component["master"] for name, component in placed["components"].items()},
            placed["nets"], {name: pin["direction"] for name, pin in placed["pins"].items()})
        spares = spare_cells.Spares(cells, library, ports)
    except spare_cells.SpareError as error:
        print(f"check_floorplan: FAIL: {arguments.placed}: {error}")
        return 1
    print(f"check_floorplan: {spares.summary()}")

    # Placed or final
    fill = sum(1 for component in placed["components"].values()
               if classes.get(component["master"]) == "CORE SPACER")
    tree = sum(1 for name in placed["components"] if CLOCK_TREE.match(name))
    final = arguments.mode == "final" or (arguments.mode == "auto" and (fill > 0 or tree > 0))
    if final and arguments.floorplan is not None:
        print("check_floorplan: FAIL: --floorplan is for a placed layout, and a final layout "
              "gives its own starting utilization")
        return 1
    if arguments.floorplan is None and not final:
        arguments.floorplan = os.path.join(PROJECT, "build/pnr/1_floorplan.def")
    if arguments.chains is None:
        arguments.chains = os.path.join(PROJECT, "build/pnr/scan_chains_cts.tsv" if final
                                        else "build/pnr/scan_chains.tsv")
    for path in (arguments.floorplan, arguments.chains):
        if path and not os.path.isfile(path):
            print(f"check_floorplan: FAIL: {path} is missing")
            return 1
    if final:
        print(f"check_floorplan: {arguments.placed} is a final layout ({fill} fill cells, {tree} clock-tree "
              f"buffers{', as --mode final asks' if arguments.mode == 'final' else ''})")

    margin = float(settings["core_margin"])
    die_lx, die_ly, die_ux, die_uy = placed["die"]
    core = (die_lx + margin, die_ly + margin, die_ux - margin, die_uy - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    die_width, die_height = die_ux - die_lx, die_uy - die_ly

    # Outline
    ratio = die_width / die_height
    failures.check(abs(ratio / OUTLINE_RATIO - 1.0) <= 0.01,
                   f"die {die_width:.3f} x {die_height:.3f} um is {ratio:.4f}, not 4:3 within 1%")
    failures.check(abs(die_width - FROZEN_DIE[0]) < 0.001 and abs(die_height - FROZEN_DIE[1]) < 0.001,
                   f"die {die_width:.3f} x {die_height:.3f} um is not the frozen "
                   f"{FROZEN_DIE[0]:.3f} x {FROZEN_DIE[1]:.3f} um")

    # Starting utilization, from the synthesized netlist in its outline
    if final:
        filled, utilization, areas, counts, unknown = final_utilization(
            placed["components"], sizes, classes, core_area, set(spares.spares) | set(spares.spare_ties))
        print(f"check_floorplan: the final layout's cells and macros fill {filled:.2f}% of the core without "
              f"fill and taps. Its starting utilization is estimated without the {counts['inserted']} inserted "
              f"buffers ({areas['inserted']:.1f} um2), without the {counts['spare']} spares and their tie cells "
              f"({areas['spare']:.1f} um2), and with {counts['scan']} scan flops counted as plain "
              f"flops ({areas['scan']:.1f} um2 less)")
    else:
        floorplan = read_def(arguments.floorplan)
        cell_area = 0.0
        macro_area = 0.0
        unknown = set()
        for name, component in floorplan["components"].items():
            master = component["master"]
            if master not in sizes:
                unknown.add(master)
                continue
            width, height = sizes[master]
            if master.startswith("fakeram"):
                macro_area += width * height
            elif not master.startswith("TAPCELL"):
                cell_area += width * height
        utilization = 100.0 * (cell_area + macro_area) / core_area
    failures.check(not unknown, f"no LEF size for {sorted(unknown)[:5]}")
    estimated = "estimated " if final else ""
    failures.check(utilization <= FREEZE_UTILIZATION + 0.005,
                   f"{estimated}starting utilization {utilization:.2f}% is above the freeze figure "
                   f"{FREEZE_UTILIZATION:.2f}%")

    # Macros
    macro_master = settings["macro_master"]
    macro_width, macro_height = sizes[macro_master]
    macros = {name: component for name, component in placed["components"].items()
              if component["master"] == macro_master}
    lines = sorted((name for name in macros if fnmatch.fnmatchcase(name, settings["line_pattern"])),
                   key=lambda name: bank_index(name) if bank_index(name) is not None else -1)
    results = sorted((name for name in macros if fnmatch.fnmatchcase(name, settings["result_pattern"])),
                     key=lambda name: bank_index(name) if bank_index(name) is not None else -1)
    failures.check(len(lines) == 8, f"{len(lines)} line banks found, 8 expected")
    failures.check(len(results) == 2, f"{len(results)} result banks found, 2 expected")

    def box(name):
        x, y = macros[name]["location"]
        return (x, y, x + macro_width, y + macro_height)

    for name, component in macros.items():
        if not failures.check(component["location"] is not None, f"macro {name} is not placed"):
            continue
        failures.check(component["orient"] in ALLOWED_ORIENTATIONS,
                       f"macro {name} is in {component['orient']}, not one of R0, MY, MX, R180")
        failures.check(component["halo"] is not None, f"macro {name} has no halo")
        lx, ly, ux, uy = box(name)
        failures.check(lx >= core[0] - 1e-6 and ux <= core[2] + 1e-6 and ly >= core[1] - 1e-6
                       and uy <= core[3] + 1e-6, f"macro {name} leaves the core")

    if len(lines) == 8 and all(macros[name]["location"] for name in lines):
        failures.check([bank_index(name) for name in lines] == list(range(8)),
                       "line bank indices are not 0 to 7")
        for name in lines:
            failures.check(core[3] - box(name)[3] <= 0.1,
                           f"line bank {name} is not flush with the north core edge")
        lefts = [box(name)[0] for name in lines]
        failures.check(lefts == sorted(lefts), "line banks are not in bank order from west to east")
        for pair in range(4):
            west, east = lines[2 * pair], lines[2 * pair + 1]
            failures.check(macros[west]["orient"] in PINS_EAST and macros[east]["orient"] in PINS_WEST,
                           f"line banks {2 * pair} and {2 * pair + 1} do not face their channel")
            channel = (box(west)[2], box(west)[1], box(east)[0], box(west)[3])
            failures.check(6.0 <= channel[2] - channel[0] <= 14.0,
                           f"channel of line pair {pair} is {channel[2] - channel[0]:.2f} um")
            failures.check(covered(channel, placed["blockages"]) >= 0.95,
                           f"channel of line pair {pair} has no placement blockage")

    if len(results) == 2 and all(macros[name]["location"] for name in results):
        west, east = results
        for name in results:
            failures.check(box(name)[1] - core[1] <= 0.1,
                           f"result bank {name} is not against the south core edge")
        failures.check(macros[west]["orient"] in PINS_EAST and macros[east]["orient"] in PINS_WEST,
                       "result banks do not face their channel")
        channel = (box(west)[2], box(west)[1], box(east)[0], box(west)[3])
        failures.check(covered(channel, placed["blockages"]) >= 0.95,
                       "channel of the result banks has no placement blockage")
        centre = (box(west)[0] + box(east)[2]) / 2.0
        failures.check(abs(centre - (core[0] + core[2]) / 2.0) <= 0.05 * (core[2] - core[0]),
                       "result banks are not in the middle of the south edge")

    # Pins
    def side(location):
        x, y = location
        distances = {"north": die_uy - y, "south": y - die_ly, "west": x - die_lx, "east": die_ux - x}
        return min(distances, key=distances.get)

    rules = [("tile_*", "north"), ("clk", "north"), ("rst_n", "north"), ("result_*", "south"),
             ("ring_*", "west"), ("test_mode", "east"), ("scan_*", "east"), ("mbist_*", "east")]
    centre_x = (core[0] + core[2]) / 2.0
    signal_pins = 0
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signal_pins += 1
        if not failures.check(pin["location"] is not None, f"pin {name} is not placed"):
            continue
        wanted = next((edge for pattern, edge in rules if fnmatch.fnmatchcase(name, pattern)), None)
        if not failures.check(wanted is not None, f"pin {name} has no side in the floorplan"):
            continue
        failures.check(side(pin["location"]) == wanted,
                       f"pin {name} is on the {side(pin['location'])} edge, not {wanted}")
        number = layer_number(pin["layer"])
        failures.check(number is not None and number <= 7, f"pin {name} is on {pin['layer']}")
        if name in ("clk", "rst_n"):
            failures.check(abs(pin["location"][0] - centre_x) <= 5.0, f"pin {name} is not at the north centre")
        bit = re.match(r"^tile_data\[(\d+)\]$", name)
        if bit and len(lines) == 8 and all(macros[line]["location"] for line in lines):
            lx, _, ux, _ = box(lines[int(bit.group(1)) // 16])
            failures.check(lx - 0.1 <= pin["location"][0] <= ux + 0.1,
                           f"pin {name} is not above line bank {int(bit.group(1)) // 16}")
    failures.check(signal_pins > 0, "no signal pins in the layout")

    # Routing layers
    for key in ("signal_layers", "clock_layers"):
        top = settings.get(key, "").split("-")[-1]
        failures.check(layer_number(top) is not None and layer_number(top) <= 7,
                       f"{key} reach {top or 'nothing'}, above M7")
    high = sorted(layer for layer in placed["wire_layers"]
                  if layer_number(layer) is not None and layer_number(layer) > 7)
    failures.check(not high, f"signal wires on {high}")

    # Scan flops
    scan_flops = set()
    plain = []
    for name, component in placed["components"].items():
        master = component["master"]
        name = name.replace("\\", "")
        if not FLOP_MASTER.match(master) or name in spares.spares:
            continue
        if SCAN_MASTER.match(master):
            scan_flops.add(name)
        elif ASYNC_MASTER.match(master) and any(fnmatch.fnmatchcase(name, pattern) for pattern in RESET_FLOP_NAMES):
            continue
        elif not fnmatch.fnmatchcase(name, SYNCHRONIZER_FIRST):
            plain.append(f"{name} ({master})")
    scan = len(scan_flops)
    failures.check(scan > 0, "no scan flops in the layout")
    failures.check(not plain, f"{len(plain)} flops are not scan flops, such as {plain[:3]}")

    # Chains: eight, each on its own clock, every scan flop in exactly one of them
    chains = {}
    chained = {}
    with open(arguments.chains) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
                failures.check(False, f"{arguments.chains}:{number} does not parse")
                continue
            chain, clock, position, name = int(fields[0]), fields[1], int(fields[2]), fields[3].replace("\\", "")
            entries = chains.setdefault(chain, {"clock": clock, "length": 0})
            failures.check(entries["clock"] == clock, f"chain {chain} changes clock at position {position}")
            failures.check(position == entries["length"], f"chain {chain} skips to position {position}")
            entries["length"] += 1
            failures.check(name not in chained, f"{name} is in chains {chained.get(name)} and {chain}")
            chained[name] = chain
            failures.check(not fnmatch.fnmatchcase(name, SYNCHRONIZER_FIRST),
                           f"chain {chain} holds the synchronizer stage {name}")
    failures.check(sorted(chains) == list(range(len(CHAIN_CLOCKS))),
                   f"chains {sorted(chains)} found, 0 to {len(CHAIN_CLOCKS) - 1} expected")
    for chain, entries in chains.items():
        if chain < len(CHAIN_CLOCKS):
            failures.check(entries["clock"] == CHAIN_CLOCKS[chain],
                           f"chain {chain} shifts on {entries['clock']}, not {CHAIN_CLOCKS[chain]}")
    unchained = scan_flops - set(chained)
    failures.check(not unchained, f"{len(unchained)} scan flops are in no chain, such as {sorted(unchained)[:3]}")
    unknown = set(chained) - scan_flops
    failures.check(not unknown, f"{len(unknown)} chain entries are no scan flop, such as {sorted(unknown)[:3]}")
    lengths = [chains[chain]["length"] for chain in sorted(chains)]

    # Inferred clock gates beside their flops
    gate_names = {name.replace("\\", "") for name, component in placed["components"].items()
                  if GATE_MASTER.match(component["master"])}
    inferred = {name for name in gate_names if not ROOT_GATE.search(name)}
    roots = gate_names - inferred
    failures.check(len(roots) == 15, f"{len(roots)} root clock gates found, 15 expected")
    locations = {name.replace("\\", ""): component["location"]
                 for name, component in placed["components"].items()}
    masters = {name.replace("\\", ""): component["master"] for name, component in placed["components"].items()}
    reaches = {}
    for gate in sorted(inferred):
        net = placed["pin_nets"].get((gate, "GCLK"))
        if net is None:
            continue
        gate_x, gate_y = locations[gate]
        flops = [locations[instance] for instance in clock_sinks(net, placed, masters) if instance in locations]
        failures.check(flops, f"inferred clock gate {gate} drives no flop")
        if flops:
            mean_x = sum(x for x, y in flops) / len(flops)
            mean_y = sum(y for x, y in flops) / len(flops)
            reaches[gate] = abs(mean_x - gate_x) + abs(mean_y - gate_y)
    failures.check(set(reaches) == inferred,
                   f"{len(inferred - set(reaches))} inferred clock gates drive no net in {arguments.placed}")
    far = sorted((reach, name) for name, reach in reaches.items() if reach > GATE_REACH_UM)
    failures.check(not far, f"{len(far)} inferred clock gates lie more than {GATE_REACH_UM:.0f} um from the mean "
                            f"place of their flops, such as {far[-1][1] if far else ''} at "
                            f"{far[-1][0] if far else 0:.1f} um")
    widest = max(reaches.values(), default=0.0)

    print(f"check_floorplan: die {die_width:.3f} x {die_height:.3f} um (ratio {ratio:.4f}, 4:3 is "
          f"{OUTLINE_RATIO:.4f}), core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, "
          f"{estimated}starting utilization {utilization:.2f}% (freeze figure {FREEZE_UTILIZATION:.2f}%), "
          f"{len(macros)} macros, {signal_pins} signal pins, {scan} scan flops in chains of {lengths} "
          f"and {sum(FLOP_MASTER.match(master) is not None for master in spares.spares.values())} spare flops apart, "
          f"{len(inferred)} inferred clock gates within {widest:.1f} um of their flops' mean place "
          f"(limit {GATE_REACH_UM:.0f} um)")
    if failures.messages:
        for message in failures.messages:
            print(f"check_floorplan: FAIL: {message}")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
