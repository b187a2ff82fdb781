#!/usr/bin/env python3
"""Gate netlists of the block simulated as bit vectors, with the cells' Liberty functions."""

import glob
import gzip
import os
import random
import re
import sys


sys.setrecursionlimit(200000)


class LogicError(Exception):
    pass


def fail(message):
    raise LogicError(message)


# Cell functions
# Each output pin's Liberty function, turned into Python over bit vectors.
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                character = text[index]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                inner = body[pin.end():pin.end() + 400]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", inner)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", body[pin.end():pin.end() + 20000].split("timing")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
            cells[name] = {
                "pins": pins,
                "sequential": bool(re.search(r"\n\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", body)),
            }
    return cells


TOKEN = re.compile(r"\s*(\(|\)|!|\*|&|\+|\||\^|'|[A-Za-z_]\w*|[01])")


def compile_function(text):
    """Liberty boolean expression into a Python expression over pin names, with ~ masked by M."""
    tokens = TOKEN.findall(text)
    if "".join(tokens).replace(" ", "") != text.replace(" ", ""):
        raise ValueError(f"unparsed function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = alternatives()
            if take() != ")":
                raise ValueError(text)
        elif token == "!":
            value = f"(M ^ {primary()})"
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = f"p[{token!r}]"
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = f"({value} ^ {product()})"
        return value

    def alternatives():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    expression = alternatives()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text!r}")
    return eval(f"lambda p, M: {expression}")


def default_liberty():
    nldm = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    found = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
            match = glob.glob(os.path.join(nldm, f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
            if len(match) != 1:
                fail(f"expected one {group} {vt} SS Liberty file, found {len(match)}")
            found.append(match[0])
    return found


library = {}
functions = {}


def load(paths=None):
    library.update(read_liberty(paths or default_liberty()))
    for cell, entry in library.items():
        for pin, (direction, function) in entry["pins"].items():
            if direction == "output" and function and not entry["sequential"]:
                try:
                    functions[(cell, pin)] = compile_function(function)
                except (ValueError, SyntaxError) as error:
                    fail(f"{cell}/{pin}: {error}")


# Netlists
def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w.$\[\]]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)?\s*\)")
BIT = re.compile(r"\\\S+\s|[^,{}\s]+(?:\s*\[\d+\])?")


PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        header_end = text.index(";")
        body = text[header_end + 1:]
        self.inputs = []
        self.cells = {}
        self.driver = {}
        for match in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
            for name in match.group(3).split(","):
                name = plain(name)
                bits = [name]
                if match.group(2):
                    high, low = [int(value) for value in re.findall(r"\d+", match.group(2))]
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                if match.group(1) == "input":
                    self.inputs += bits
        for match in INSTANCE.finditer(body):
            master, name, pins = match.group(1), plain(match.group(2)), match.group(3)
            if master in ("module", "input", "output", "wire", "inout", "assign") or PHYSICAL.match(master):
                continue
            connections = {}
            for pin, net in PIN.findall(pins):
                if net.startswith("{"):
                    bits = BIT.findall(net[1:-1] + " ")
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = plain(re.sub(r"\s+\[", "[", bit))
                elif net:
                    connections[pin] = plain(re.sub(r"\s+\[", "[", net))
            self.cells[name] = (master, connections)
        self.aliases = {}
        self.cells_of = {}
        self.assigns = {}
        for match in re.finditer(r"^\s*assign\s+(\\\S+\s|[\w.$\[\]]+)\s*=\s*(\\\S+\s|[\w.$\[\]']+)\s*;", body, re.M):
            self.assigns[plain(match.group(1))] = plain(match.group(2))
        for name, (master, connections) in self.cells.items():
            entry = library.get(master)
            if entry is None and not master.startswith("fakeram"):
                fail(f"{path}: cell {name} has master {master}, which no Liberty file gives")
            for pin, net in connections.items():
                if entry:
                    direction = entry["pins"].get(pin, ("", None))[0]
                else:
                    direction = "output" if pin.split("[")[0].endswith("_out") else "input"
                if direction == "output":
                    self.driver[net] = (name, pin)

    def registers(self):
        return {self.aliases.get(name, name) for name, (master, _) in self.cells.items()
                if library.get(master, {}).get("sequential") and not master.startswith("ICG")}

    def rename(self, cell, register):
        """Takes a cell as the register of another name, such as a spare flop that an edit used."""
        if cell not in self.cells:
            fail(f"no cell {cell} to take as {register}")
        self.aliases[cell] = register
        self.cells_of[register] = cell



class Values:
    """Random values shared by name between netlists, one bit a pattern."""

    def __init__(self, patterns, seed, held, weight=2):
        self.mask = (1 << patterns) - 1
        self.generator = random.Random(seed)
        self.held = held
        self.weight = weight
        self.shared = {}

    def free(self, name):
        # A weight w above 2 gives ones in 1/w of the patterns, below -2 zeros in 1/|w|.
        if name not in self.shared:
            bits = self.mask.bit_length()
            value = self.generator.getrandbits(bits)
            for step in range(1, abs(self.weight).bit_length() - 1):
                value &= self.generator.getrandbits(bits)
            self.shared[name] = value if self.weight > 0 else self.mask ^ value
        return self.shared[name]


class Evaluator:
    def __init__(self, netlist, values):
        self.netlist = netlist
        self.shared = values
        self.values = {}
        self.stack = set()

    def net(self, net):
        if net in self.values:
            return self.values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return self.shared.mask
        if net in self.netlist.assigns:
            value = self.net(self.netlist.assigns[net])
        elif net in self.netlist.driver:
            value = self.drive(*self.netlist.driver[net])
        elif net in self.netlist.inputs:
            value = (self.shared.mask if self.shared.held[net] else 0) if net in self.shared.held else self.shared.free(f"port {net}")
        else:
            fail(f"net {net} has no driver")
        self.values[net] = value
        return value

    def drive(self, cell, pin):
        master, connections = self.netlist.cells[cell]
        entry = library.get(master)
        if entry is None:
            return self.shared.free(f"macro {cell}/{pin}")
        if entry["sequential"]:
            if master.startswith("ICG"):
                fail(f"clock gate {cell} drives data")
            state = self.shared.free(f"register {self.netlist.aliases.get(cell, cell)}")
            return self.shared.mask ^ state if pin.startswith("QN") else state
        if cell in self.stack:
            fail(f"combinational loop through {cell}")
        self.stack.add(cell)
        inputs = {name: self.net(net) for name, net in connections.items()
                  if entry["pins"].get(name, ("",))[0] == "input"}
        for name, (direction, _) in entry["pins"].items():
            if direction == "input" and name not in inputs:
                fail(f"{cell} ({master}) pin {name} is on no net")
        self.stack.discard(cell)
        return functions[(master, pin)](inputs, self.shared.mask) & self.shared.mask

    def clock_enable(self, net):
        """Product of the enables of the clock gates between a register and its clock port."""
        enable = self.shared.mask
        for depth in range(40):
            if net in self.netlist.inputs:
                return enable
            if net in self.netlist.assigns:
                net = self.netlist.assigns[net]
                continue
            if net not in self.netlist.driver:
                fail(f"clock net {net} has no driver")
            cell, pin = self.netlist.driver[net]
            master, connections = self.netlist.cells[cell]
            if master.startswith("ICG"):
                gate = self.net(connections["ENA"]) | self.net(connections["SE"])
                enable &= gate
                net = connections["CLK"]
            elif master.startswith(("BUF", "HB")):
                net = connections["A"]
            elif master.startswith("INV"):
                fail(f"clock net {net} passes an inverter ({cell})")
            else:
                fail(f"clock net {net} is driven by {cell} ({master})")
        fail(f"clock net {net} is more than 40 cells from a port")

    def next_state(self, register):
        master, connections = self.netlist.cells[self.netlist.cells_of.get(register, register)]
        data = self.net(connections["D"])
        if "SE" in connections:
            select = self.net(connections["SE"])
            data = (data & ~select | self.net(connections["SI"]) & select) & self.shared.mask
        enable = self.clock_enable(connections["CLK"])
        state = self.shared.free(f"register {register}")
        return (data & enable | state & ~enable) & self.shared.mask


