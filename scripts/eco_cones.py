#!/usr/bin/env python3
"""Functional ECO: the fan-in cones of changed and new registers, as edits on the final layout."""

import argparse
import collections
import json
import pathlib
import re
import sys

GATE_SINKS = 16
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|DLL|DHL|ICG)")
SCAN_TWIN = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$")


def cell_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w.$\[\]]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)?\s*\)")
NET = re.compile(r"\\\S+\s|[^,{}\s]+(?:\s*\[\d+\])?")


def pin_bits(pin, text):
    """Pin and net of each bit, a bus given as a concatenation, most significant first."""
    if not text.startswith("{"):
        return [(pin, text)]
    nets = NET.findall(text[1:-1] + " ")
    return [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]


class Netlist:
    """A flat structural netlist: cells with their pins, and each net's driver and loads."""

    def __init__(self, path, directions):
        text = pathlib.Path(path).read_text()
        body = text[text.index(";") + 1:]
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.ports = set()
        for match in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
            width = match.group(2)
            for name in match.group(3).split(","):
                name = cell_name(name)
                if width:
                    high, low = [int(value) for value in re.findall(r"\d+", width)]
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports.add(f"{name}[{bit}]")
                        if match.group(1) == "input":
                            self.driver[f"{name}[{bit}]"] = ("port", f"{name}[{bit}]")
                else:
                    self.ports.add(name)
                    if match.group(1) == "input":
                        self.driver[name] = ("port", name)
        for match in INSTANCE.finditer(body):
            master, name, pins = match.group(1), cell_name(match.group(2)), match.group(3)
            if master in ("module", "input", "output", "wire", "inout"):
                continue
            if master not in directions:
                sys.exit(f"eco_cones: {path}: cell {name} has master {master}, which no LEF gives")
            self.masters[name] = master
            connections = {}
            for pin, net in [bit for found in PIN.findall(pins) for bit in pin_bits(*found)]:
                if not net:
                    continue
                net = cell_name(re.sub(r"\s+\[", "[", net))
                connections[pin] = net
                if directions[master].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                elif pin in directions[master]:
                    self.loads[net].append((name, pin))
                else:
                    sys.exit(f"eco_cones: {path}: {master} has no pin {pin}")
            self.pins[name] = connections

    def flops(self):
        return {name for name, master in self.masters.items()
                if SEQUENTIAL.match(master) and not master.startswith("ICG")}

    def gates(self):
        return {name for name, master in self.masters.items() if master.startswith("ICG")}


def read_directions(lefs):
    directions = {}
    for lef in lefs:
        master = None
        pin = None
        for line in pathlib.Path(lef).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--frozen", required=True, help="netlist synthesized from the frozen RTL")
    parser.add_argument("--final", required=True, help="netlist of the final layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tcl", required=True, help="edits, as Tcl lists for the ECO stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    patched = Netlist(args.patched, directions)
    frozen = Netlist(args.frozen, directions)
    final = Netlist(args.final, directions)

    # New registers are named in the patched netlist alone. Every other
    # register must stand in the final layout under its synthesized name.
    new_flops = sorted(patched.flops() - frozen.flops())
    gone = sorted(frozen.flops() - patched.flops())
    if gone:
        sys.exit(f"eco_cones: {len(gone)} registers of the frozen netlist are gone, {gone[0]} first")
    missing = sorted(name for name in patched.flops() - set(new_flops) if name not in final.masters)
    if missing:
        sys.exit(f"eco_cones: {len(missing)} registers are not in the final layout, {missing[0]} first")
    for name in new_flops:
        if not SCAN_TWIN.match(patched.masters[name]):
            sys.exit(f"eco_cones: new register {name} is a {patched.masters[name]}, which has no scan twin")

    # Fan-in cone of a net, up to registers, ports and macros
    def cone(net, cells, boundary):
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in patched.driver:
                sys.exit(f"eco_cones: net {net} of the patched netlist has no driver")
            driver, pin = patched.driver[net]
            if driver == "port":
                boundary[net] = ("port", pin)
                continue
            master = patched.masters[driver]
            if SEQUENTIAL.match(master) or master.startswith("fakeram"):
                if master.startswith("ICG"):
                    sys.exit(f"eco_cones: clock gate {driver} drives data net {net}")
                boundary[net] = ("pin", driver, pin)
                continue
            cells.add(driver)
            for input_pin, input_net in patched.pins[driver].items():
                if directions[master].get(input_pin) == "INPUT":
                    stack.append(input_net)

    new_set = set(new_flops)

    def reads_new(net):
        cells = set()
        boundary = {}
        cone(net, cells, boundary)
        return any(entry[0] == "pin" and entry[1] in new_set for entry in boundary.values()), cells, boundary

    # Changed registers: the new ones, and those whose next state reads one.
    changed = []
    cone_cells = set()
    boundary = {}
    data_nets = {}
    for name in sorted(patched.flops()):
        net = patched.pins[name].get("D")
        if net is None:
            continue
        if name in new_set:
            cone(net, cone_cells, boundary)
            data_nets[name] = net
            continue
        touched, cells, edge = reads_new(net)
        if touched:
            changed.append(name)
            cone_cells |= cells
            boundary.update(edge)
            data_nets[name] = net

    # Clocks of the new registers
    # Each new register keeps the enable that the patched netlist gives it.
    # Its gate there is matched to the final layout's gates by the registers
    # that share it; new bits fill those gates to GATE_SINKS sinks, and the
    # rest get a new gate on the same enable, clock and test enable. A gate
    # whose registers are all new is copied with its enable cone.
    # In the final layout a gate reaches its registers through the tree's
    # buffers.
    def clock_source(netlist, net):
        for depth in range(8):
            driver = netlist.driver.get(net, ("", ""))[0]
            master = netlist.masters.get(driver, "")
            if master.startswith("BUF") or master.startswith("INV"):
                if master.startswith("INV"):
                    sys.exit(f"eco_cones: clock net {net} passes an inverter")
                net = netlist.pins[driver]["A"]
                continue
            return driver if master.startswith("ICG") else None
        return None

    final_gate = {}
    gate_sinks = collections.Counter()
    for name in final.flops():
        gate = clock_source(final, final.pins[name].get("CLK"))
        if gate is not None:
            final_gate[name] = gate
            gate_sinks[gate] += 1

    patched_gate = {}
    for name in patched.flops():
        clock_net = patched.pins[name].get("CLK")
        driver = patched.driver.get(clock_net, ("", ""))[0]
        if driver in patched.masters and patched.masters[driver].startswith("ICG"):
            patched_gate[name] = driver
    ungated = [name for name in new_flops if name not in patched_gate]
    if ungated:
        sys.exit(f"eco_cones: new register {ungated[0]} has no clock gate in the patched netlist")

    # Enables: gates of the patched netlist that share one enable net
    enable_of = {gate: patched.pins[gate]["ENA"] for gate in patched.gates()}
    by_enable = collections.defaultdict(list)
    for flop, gate in patched_gate.items():
        by_enable[enable_of[gate]].append(flop)

    joins = []
    new_gates = []
    gate_number = 0
    for enable in sorted(by_enable):
        flops = sorted(by_enable[enable])
        adding = [flop for flop in flops if flop in new_set]
        if not adding:
            continue
        kept = [flop for flop in flops if flop not in new_set]
        old_gates = sorted({final_gate[flop] for flop in kept if flop in final_gate})
        if kept and not old_gates:
            sys.exit(f"eco_cones: registers of enable {enable} have no clock gate in the final layout")
        for gate in old_gates:
            sibling = min(flop for flop in kept if final_gate.get(flop) == gate)
            while adding and gate_sinks[gate] < GATE_SINKS:
                joins.append((adding.pop(0), gate, sibling))
                gate_sinks[gate] += 1
        while adding:
            count = min(len(adding), GATE_SINKS)
            groups = -(-len(adding) // GATE_SINKS)
            count = -(-len(adding) // groups)
            name = f"eco_clockgate_{gate_number}"
            gate_number += 1
            template = patched_gate[adding[0]]
            entry = {"name": name, "master": patched.masters[template], "flops": adding[:count]}
            if old_gates:
                entry["like"] = old_gates[0]
            else:
                cone(enable, cone_cells, boundary)
                entry["enable"] = enable
                root = patched.driver[patched.pins[template]["CLK"]][0]
                if root not in final.masters or not final.masters[root].startswith("ICG"):
                    sys.exit(f"eco_cones: gate {template} is not clocked by a root gate of the final layout")
                entry["root"] = root
            new_gates.append(entry)
            adding = adding[count:]

    # Boundary nets must exist in the final layout.
    for net, entry in sorted(boundary.items()):
        if entry[0] == "pin" and entry[1] not in new_set:
            if entry[1] not in final.masters or entry[2] not in final.pins[entry[1]]:
                sys.exit(f"eco_cones: boundary {entry[1]}/{entry[2]} is not in the final layout")
        if entry[0] == "port" and entry[1] not in final.ports:
            sys.exit(f"eco_cones: port {entry[1]} is not in the final layout")

    # Names in the layout
    cell_names = {name: f"eco_cell_{index}" for index, name in enumerate(sorted(cone_cells))}
    net_names = {}

    def net_ref(net):
        if net in boundary:
            entry = boundary[net]
            if entry[0] == "port":
                return ["port", entry[1]]
            if entry[1] in new_set:
                return ["new", new_net(net)]
            return ["pin", entry[1], entry[2]]
        return ["new", new_net(net)]

    def new_net(net):
        if net not in net_names:
            net_names[net] = f"eco_net_{len(net_names)}"
        return net_names[net]

    cells = []
    pins = []
    for name in sorted(cone_cells):
        master = patched.masters[name]
        cells.append([cell_names[name], master])
        for pin, net in sorted(patched.pins[name].items()):
            pins.append([cell_names[name], pin, net_ref(net)])

    flops = []
    for name in new_flops:
        drive, flavour = SCAN_TWIN.match(patched.masters[name]).groups()
        flops.append([name, f"SDFHx{drive}_ASAP7_75t_{flavour}"])
        pins.append([name, "D", net_ref(data_nets[name])])
        pins.append([name, "QN", ["new", new_net(patched.pins[name]["QN"])]])
    rewire = [[name, "D", net_ref(data_nets[name])] for name in changed]
    gate_enables = []
    for entry in new_gates:
        if "enable" in entry:
            gate_enables.append([entry["name"], net_ref(entry["enable"])])

    def tcl(value):
        if isinstance(value, list):
            return "{" + " ".join(tcl(item) for item in value) + "}"
        return "{" + str(value) + "}"

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_cones.py from the patched, frozen and final netlists\n")
        handle.write(f"set eco_cells {tcl(cells)}\n")
        handle.write(f"set eco_flops {tcl(flops)}\n")
        handle.write(f"set eco_pins {tcl(pins)}\n")
        handle.write(f"set eco_rewire {tcl(rewire)}\n")
        handle.write(f"set eco_joins {tcl([list(item) for item in joins])}\n")
        gates = [[entry['name'], entry['master'], entry.get('like', ''), entry.get('root', ''), entry['flops']]
                 for entry in new_gates]
        handle.write(f"set eco_gates {tcl(gates)}\n")
        handle.write(f"set eco_gate_enables {tcl(gate_enables)}\n")

    by_master = collections.Counter(patched.masters[name] for name in cone_cells)
    report = {
        "new_registers": len(new_flops),
        "changed_registers": len(changed),
        "changed": changed,
        "cone_cells": len(cone_cells),
        "cone_area_cells": dict(sorted(by_master.items())),
        "new_nets": len(net_names),
        "boundary_nets": len(boundary),
        "gate_joins": len(joins),
        "new_gates": [{key: value for key, value in entry.items() if key != "flops"} | {"flops": len(entry["flops"])}
                      for entry in new_gates],
    }
    pathlib.Path(args.report).write_text(json.dumps(report, indent=1) + "\n")
    print(f"eco_cones: {len(new_flops)} new and {len(changed)} changed registers, {len(cone_cells)} cone cells, "
          f"{len(joins)} new bits on existing gates, {len(new_gates)} new gates")


main()
