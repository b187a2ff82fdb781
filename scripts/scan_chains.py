#!/usr/bin/env python3
"""Scan chains traced through a netlist, held against a chain table or written out as one."""

import argparse
import os
import re
import sys

import spare_cells

# A chain runs from scan_in[k] through the SI pin and QN output of each SDFH
# flop to an AND with scan_en, whose output reaches scan_out[k]. Buffers and
# delay cells may sit on any link, and inverters would change the polarity.
PASSING = re.compile(r"^(BUF|HB\d)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_OUT_GATE = re.compile(r"^AND2x")
HEADER = "# chain\tclock\tposition\tinstance"
# Links longer than this many cells are not followed.
DEPTH = 8
# The scan-enable net reaches every scan flop, and repair can build its tree
# twelve cells deep (the fast grade's), so it is followed further.
ENABLE_DEPTH = 24


class ChainError(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def escaped(name):
    """Instance name as the layout database writes it, brackets escaped."""
    return re.sub(r"([\[\]])", r"\\\1", name)


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as file:
                text = file.read()
        except OSError as error:
            raise ChainError(f"cannot read {path}: {error.strerror}")
        top = re.search(r"^module\s+sweetpea\b(.*?)^endmodule", text, re.M | re.S)
        if not top:
            raise ChainError(f"{path}: no module sweetpea")
        body = top.group(1)
        self.path = path
        self.ports = {}
        for direction, high, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s*)?(\w+)\s*;", body, re.M):
            self.ports[name] = (direction, int(high) + 1 if high else 0)
        self.cells = {}
        self.loads = {}
        self.drivers = {}
        for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
            if master in ("module", "input", "output", "wire"):
                continue
            name = name.lstrip("\\")
            connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
            self.cells[name] = (master, connections)
            output = self.output_pin(master)
            for pin, net in connections.items():
                if not net:
                    continue
                if pin == output:
                    self.drivers[net] = name
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.clocks = {}

        # Spares are told by their connections, and a spare flop is on no chain
        # and on no clock. Once an edit wires one up it is held like any flop.
        port_nets = {}
        for name, (direction, width) in self.ports.items():
            for net in ([f"{name}[{bit}]" for bit in range(width)] if width else [name]):
                port_nets[net] = direction
        try:
            self.spares = spare_cells.Spares(self.cells, spare_cells.Library(), port_nets)
        except spare_cells.SpareError as error:
            raise ChainError(f"{path}: {error}")
        self.spare_flops = sorted(name for name, master in self.spares.spares.items() if SCAN_FLOP.match(master))
        self.flops = sorted(name for name, (master, _) in self.cells.items()
                            if SCAN_FLOP.match(master) and name not in self.spares.spares)
        if not self.flops:
            raise ChainError(f"{path}: no SDFH scan flops")

    @staticmethod
    def output_pin(master):
        if SCAN_FLOP.match(master):
            return "QN"
        if CLOCK_GATE.match(master):
            return "GCLK"
        if PASSING.match(master) or INVERTING.match(master) or SCAN_OUT_GATE.match(master):
            return "Y"
        return None

    def pin(self, name, pin):
        net = self.cells[name][1].get(pin, "")
        if not net:
            raise ChainError(f"{self.path}: {name} has nothing on {pin}")
        return net

    def back(self, net, depth=DEPTH):
        """Net before the buffers and inverters that drive this one, with their inversions."""
        inversions = 0
        for _ in range(depth):
            driver = self.drivers.get(net)
            if driver is None:
                break
            master = self.cells[driver][0]
            if not (PASSING.match(master) or INVERTING.match(master)):
                break
            inversions += bool(INVERTING.match(master))
            net = self.pin(driver, "A")
        return net, inversions

    def clock(self, flop):
        """Clock port of a flop, through the clock tree and its clock gates."""
        if flop not in self.clocks:
            self.clocks[flop] = self.trace_clock(flop)
        return self.clocks[flop]

    def trace_clock(self, flop):
        net = self.pin(flop, "CLK")
        for _ in range(64):
            if self.ports.get(net, ("",))[0] == "input":
                return net
            driver = self.drivers.get(net)
            master = self.cells[driver][0] if driver else ""
            if PASSING.match(master) or INVERTING.match(master):
                net = self.pin(driver, "A")
            elif CLOCK_GATE.match(master):
                net = self.pin(driver, "CLK")
            else:
                break
        return f"{net} (no clock port)"


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        # inverting stages from scan_in to each flop, and from each flop's
        # stored bit to scan_out
        self.load = []
        self.unload = []
        self.problem = None


def scan_out_gates(netlist):
    """Data input (cell, pin) of the AND before each scan_out[k], with the inversions after it."""
    width = netlist.ports.get("scan_out", ("", 0))[1]
    gates = {}
    problems = []
    for index in range(width):
        net, inversions = netlist.back(f"scan_out[{index}]")
        gate = netlist.drivers.get(net)
        if gate is None or not SCAN_OUT_GATE.match(netlist.cells[gate][0]):
            problems.append(f"scan_out[{index}] is not driven by an AND with scan_en")
            continue
        sources = {pin: netlist.back(netlist.pin(gate, pin), ENABLE_DEPTH) for pin in ("A", "B")}
        enables = [pin for pin, (source, inverted) in sources.items() if source == "scan_en" and not inverted % 2]
        if len(enables) != 1:
            problems.append(f"scan_out[{index}]: {gate} does not take scan_en, uninverted, on exactly one input")
            continue
        data = "B" if enables == ["A"] else "A"
        gates[(gate, data)] = (index, inversions)
    return gates, problems


def reached(netlist, net, gates):
    """Scan inputs and scan-out gates that a net reaches through buffers and inverters."""
    found = []
    seen = {net}
    front = [(net, 0)]
    for _ in range(DEPTH):
        further = []
        for current, inversions in front:
            for cell, pin in netlist.loads.get(current, []):
                master = netlist.cells[cell][0]
                if pin == "SI" and SCAN_FLOP.match(master):
                    found.append(("flop", cell, inversions))
                elif (cell, pin) in gates:
                    found.append(("gate", (cell, pin), inversions))
                elif pin == "A" and (PASSING.match(master) or INVERTING.match(master)):
                    output = netlist.cells[cell][1].get("Y", "")
                    if output and output not in seen:
                        seen.add(output)
                        further.append((output, inversions + bool(INVERTING.match(master))))
        front = further
    return found


def trace(netlist):
    """Chains of the netlist by index, and the problems of its scan structure."""
    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        raise ChainError(f"{netlist.path}: no scan_in or scan_out port")
    gates, problems = scan_out_gates(netlist)
    chains = {}
    on_chain = set()
    for index in range(netlist.ports["scan_in"][1]):
        chain = chains[index] = Chain(index)
        net = f"scan_in[{index}]"
        inversions = 0
        while True:
            found = reached(netlist, net, gates)
            after = chain.flops[-1] if chain.flops else f"scan_in[{index}]"
            if len(found) != 1:
                names = ", ".join(str(item[1][0] if item[0] == "gate" else item[1]) for item in found[:3])
                chain.problem = (f"ends after {after}, which reaches no SI and no scan-out gate" if not found else
                                 f"forks after {after} into {len(found)} scan inputs ({names})")
                break
            kind, target, link = found[0]
            inversions += link
            if kind == "gate":
                out_index, after_gate = gates[target]
                if out_index != index:
                    chain.problem = f"reaches scan_out[{out_index}]"
                total = inversions + after_gate
                chain.unload = [total - load for load in chain.load]
                break
            if target in on_chain:
                chain.problem = f"runs into {target} a second time"
                break
            on_chain.add(target)
            chain.flops.append(target)
            chain.load.append(inversions)
            # the stored bit leaves inverted on QN
            inversions += 1
            net = netlist.pin(target, "QN")
    unchained = [name for name in netlist.flops if name not in on_chain]
    if unchained:
        problems.append(f"{len(unchained)} scan flops are on no chain, first {unchained[0]}")
    return chains, problems


def read_table(path):
    """Rows of a chain table by chain: (clock, instance) in order of position."""
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise ChainError(f"cannot read {path}: {error.strerror}")
    if not lines or not lines[0].startswith("#"):
        raise ChainError(f"{path}: the first line is not a '#' header")
    table = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit() or not fields[3]:
            raise ChainError(f"{path}:{number}: not 'chain, clock, position, instance': {line!r}")
        rows = table.setdefault(int(fields[0]), [])
        if int(fields[2]) != len(rows):
            raise ChainError(f"{path}:{number}: chain {fields[0]} position {fields[2]}, expected {len(rows)}")
        rows.append((fields[1], plain(fields[3])))
    return table


def polarity(count):
    return "inverted" if count % 2 else "plain"


def compare(netlist, table, chains, problems):
    """Lines of the report, and whether the table and the netlist agree."""
    lines = []
    agree = not problems
    for index in sorted(set(table) | set(chains)):
        rows = table.get(index, [])
        chain = chains.get(index)
        traced = chain.flops if chain else []
        differences = []
        if chain is None:
            differences.append("no scan_in port for it in the netlist")
        elif chain.problem:
            differences.append(f"the netlist's chain {chain.problem}")
        if not rows:
            differences.append("not in the table")
        names = [name for _, name in rows]
        missing = sorted(set(names) - set(traced), key=names.index)
        extra = sorted(set(traced) - set(names), key=traced.index)
        if missing:
            differences.append(f"{len(missing)} flops of the table are not on the netlist's chain, first {missing[0]}")
        if extra:
            differences.append(f"{len(extra)} flops on the netlist's chain are not in the table's, first {extra[0]}")
        if not missing and not extra and names != traced:
            moved = [position for position, (ours, theirs) in enumerate(zip(names, traced)) if ours != theirs]
            differences.append(f"{len(moved)} positions hold another flop, first {moved[0]} "
                               f"({names[moved[0]]} in the table, {traced[moved[0]]} in the netlist)")
        clocks = [(position, clock, name) for position, (clock, name) in enumerate(rows)
                  if name in netlist.cells and netlist.clock(name) != clock]
        if clocks:
            position, clock, name = clocks[0]
            differences.append(f"{len(clocks)} flops not on the table's clock, first position {position} "
                               f"on {netlist.clock(name)}, not {clock}")
        # A table implies plain links: position p is loaded through p inversions
        # and unloaded through length - p.
        if chain and not chain.problem and names == traced:
            length = len(traced)
            for what, counts, implied in [("load", chain.load, lambda position: position),
                                          ("unload", chain.unload, lambda position: length - position)]:
                flipped = [position for position in range(length) if (counts[position] - implied(position)) % 2]
                if flipped:
                    differences.append(f"{len(flipped)} positions {what} with the other polarity than the table "
                                       f"implies, first {flipped[0]}")
        if chain and chain.unload:
            ends = f"unload {polarity(chain.unload[0])} at position 0, {polarity(chain.unload[-1])} at the last"
        else:
            ends = "unload polarity unknown"
        clock = rows[0][0] if rows else "-"
        verdict = "FAIL  " + "; ".join(differences) if differences else "pass"
        lines.append(f"  chain {index}  {clock:<8}  table {len(rows):>5}  netlist {len(traced):>5}  {ends}  {verdict}")
        agree = agree and not differences
    lines += [f"  FAIL  {problem}" for problem in problems]
    return lines, agree


def write_traced(path, netlist, chains):
    """The traced chains with each position's polarity at scan_in and at scan_out."""
    with open(path, "w") as file:
        file.write("# chain\tclock\tposition\tinstance\tload\tunload\n")
        for index, chain in sorted(chains.items()):
            for position, name in enumerate(chain.flops):
                load = polarity(chain.load[position])
                unload = polarity(chain.unload[position]) if chain.unload else "unknown"
                file.write(f"{index}\t{netlist.clock(name)}\t{position}\t{escaped(name)}\t{load}\t{unload}\n")


def check(netlist_path, table_path, report=None, netlist=None):
    """Prints the comparison of a chain table with the chains of a netlist; returns whether they agree."""
    netlist = netlist or Netlist(netlist_path)
    chains, problems = trace(netlist)
    lines, agree = compare(netlist, read_table(table_path), chains, problems)
    print(f"scan chains: {os.path.basename(netlist_path)} against {os.path.basename(table_path)}, "
          f"{sum(len(chain.flops) for chain in chains.values())} of {len(netlist.flops)} scan flops traced, "
          f"{len(netlist.spare_flops)} spare flops apart")
    print(f"scan chains: {netlist.spares.summary()}")
    print("\n".join(lines))
    if report:
        write_traced(report, netlist, chains)
        print(f"scan chains: each position's polarity in {report}")
    print(f"scan chains: {'pass' if agree else 'FAIL'} (membership, order, clock and polarity against the table)")
    return agree


def write(netlist_path, table_path):
    """Writes the chain table of a netlist, as the clock-tree stage writes its own."""
    netlist = Netlist(netlist_path)
    chains, problems = trace(netlist)
    problems += [f"chain {index} {chain.problem}" for index, chain in sorted(chains.items()) if chain.problem]
    if problems:
        raise ChainError("; ".join(problems))
    rows = [HEADER]
    for index, chain in sorted(chains.items()):
        clocks = {netlist.clock(name) for name in chain.flops}
        if len(clocks) != 1:
            raise ChainError(f"chain {index} runs on {len(clocks)} clocks: {', '.join(sorted(clocks))}")
        clock = clocks.pop()
        rows += [f"{index}\t{clock}\t{position}\t{escaped(name)}" for position, name in enumerate(chain.flops)]
    with open(table_path, "w") as file:
        file.write("\n".join(rows) + "\n")
    print(f"scan chains: {len(rows) - 1} flops in {len(chains)} chains of {netlist_path} written to {table_path}")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["check", "write"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the table to check, or to write")
    parser.add_argument("--report", help="with check, the traced chains with each position's polarity")
    args = parser.parse_args()
    try:
        if args.mode == "check":
            sys.exit(0 if check(args.netlist, args.chains, args.report) else 1)
        write(args.netlist, args.chains)
    except ChainError as error:
        sys.exit(f"scan chains: FAIL: {error}")
