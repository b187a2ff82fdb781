"""Tie nets and spare cells of a flat netlist or layout, found by their connections."""

import os
import re

CELL_LEFS = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef")
TIE_CLASSES = {"CORE TIELOW", "CORE TIEHIGH"}
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"}


class SpareError(Exception):
    pass


def plain(name):
    """Instance or net name without the escapes of Verilog or DEF."""
    return re.sub(r"\\(.)", r"\1", name.lstrip("\\")) if name.startswith("\\") else name.replace("\\", "")


def lef_paths(platform=None):
    platform = platform or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    return [os.path.join(platform, "lef", name) for name in CELL_LEFS]


class Library:
    """Signal pins by direction, class and size of every master of the kit's LEF."""

    def __init__(self, paths=None):
        self.inputs = {}
        self.outputs = {}
        self.supplies = {}
        self.classes = {}
        self.sizes = {}
        for path in paths or lef_paths():
            if not os.path.isfile(path):
                raise SpareError(f"missing LEF {path}")
            self.read(path)
        if not self.classes:
            raise SpareError("no MACRO in the LEF files")

    def read(self, path):
        master = pin = None
        pins = {}
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    master, pin, pins = words[1], None, {}
                elif master is None:
                    continue
                elif words[0] == "CLASS":
                    self.classes[master] = " ".join(words[1:])
                elif words[0] == "SIZE" and len(words) >= 4 and pin is None:
                    self.sizes[master] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    pins[pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] == "OBS":
                    pin = None
                elif words[0] == "DIRECTION" and pin:
                    pins[pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    pins[pin]["use"] = words[1]
                elif words[0] == "END" and len(words) == 2 and words[1] == master:
                    signal = {name: fields for name, fields in pins.items()
                              if fields["use"] not in ("POWER", "GROUND")}
                    self.inputs[master] = {name for name, fields in signal.items() if fields["direction"] == "INPUT"}
                    self.outputs[master] = {name for name, fields in signal.items()
                                            if fields["direction"] in ("OUTPUT", "INOUT")}
                    self.supplies[master] = set(pins) - set(signal)
                    master = pin = None
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None

    def known(self, master):
        return master in self.inputs

    def tie(self, master):
        return self.classes.get(master) in TIE_CLASSES

    def physical(self, master):
        return self.classes.get(master) in PHYSICAL_CLASSES

    def macro(self, master):
        return self.classes.get(master, "").startswith("BLOCK")

    def bits(self, master, pin, net):
        """(pin, net) of each bit on one connection, a concatenation spread over a bus pin."""
        if pin in self.inputs[master] or pin in self.outputs[master]:
            return [(pin, net)]
        if pin in self.supplies[master]:
            return []
        text = net.strip()
        if text.startswith("{") and text.endswith("}"):
            items = [item.strip() for item in text[1:-1].split(",")]
            width = len(items)
            names = [f"{pin}[{width - 1 - index}]" for index in range(width)]
            if all(name in self.inputs[master] or name in self.outputs[master] for name in names):
                return list(zip(names, items))
        raise SpareError(f"{master} has no signal pin {pin} in the LEF")


def constant(net):
    return bool(re.fullmatch(r"\d*'[bh][01]", net or ""))


# A tie net is driven by the output of one tie cell (LEF class CORE TIELOW or
# CORE TIEHIGH) and by nothing else. A spare has every input on a tie net and
# every output open, and its group is the spares that share its tie nets.
# Names are never looked at, since the design holds flops named spare_* of its
# own. An output is open when no net is on it, or a net with no other pin, so
# that a wire left on a spare output by an edit does not hide the spare.
class Spares:
    """Tie nets, spares and their groups among cells {name: (master, {pin: net})}, with the
    block's ports as {net: direction}."""

    def __init__(self, cells, library, ports):
        self.library = library
        unknown = sorted({master for master, _ in cells.values() if not library.known(master)})
        if unknown:
            raise SpareError(f"{len(unknown)} masters are not in the LEF, first {unknown[0]}")

        # Pins on each net
        self.connections = {}
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in cells.items():
            outputs = library.outputs[master]
            spread = {}
            for pin, net in pins.items():
                for bit, bit_net in library.bits(master, pin, net):
                    spread[bit] = bit_net
                    if not bit_net or constant(bit_net):
                        continue
                    side = self.drivers if bit in outputs else self.loads
                    side.setdefault(bit_net, []).append((name, bit))
            self.connections[name] = (master, spread)
        for net, direction in ports.items():
            side = self.drivers if direction == "input" else self.loads
            side.setdefault(net, []).append(("PIN", net))

        # Tie nets
        self.tie_nets = {}
        for net, drivers in self.drivers.items():
            if len(drivers) == 1 and drivers[0][0] != "PIN" and library.tie(self.connections[drivers[0][0]][0]):
                self.tie_nets[net] = drivers[0][0]

        # Spares, and the other cells whose outputs are all open
        self.spares = {}
        self.open_cells = {}
        for name, (master, pins) in self.connections.items():
            outputs = library.outputs[master]
            inputs = library.inputs[master]
            if not outputs or not inputs or library.tie(master):
                continue
            if any(not self.open(pins.get(pin)) for pin in outputs):
                continue
            untied = sorted(pin for pin in inputs if pins.get(pin) not in self.tie_nets)
            if untied:
                self.open_cells[name] = (master, untied)
            else:
                self.spares[name] = master

        # Groups: spares joined by the tie nets they share
        parent = {}

        def root(net):
            while parent.setdefault(net, net) != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for name in self.spares:
            nets = sorted({net for pin, net in self.connections[name][1].items()
                           if pin in library.inputs[self.spares[name]]})
            for net in nets[1:]:
                parent[root(net)] = root(nets[0])
            root(nets[0])
        groups = {}
        for name in self.spares:
            net = next(net for pin, net in self.connections[name][1].items()
                       if pin in library.inputs[self.spares[name]])
            groups.setdefault(root(net), []).append(name)
        self.groups = {}
        self.group_nets = {}
        self.member = {}
        self.spare_ties = {}
        self.foreign = {}
        for key, names in groups.items():
            nets = sorted(net for net in parent if root(net) == key)
            self.groups[nets[0]] = sorted(names)
            self.group_nets[nets[0]] = nets
            self.member.update((name, nets[0]) for name in names)
            for net in nets:
                self.spare_ties[self.tie_nets[net]] = net
                self.member[self.tie_nets[net]] = nets[0]
                others = [load for load in self.loads.get(net, []) if load[0] not in self.spares]
                if others:
                    self.foreign[net] = others

    def open(self, net):
        if not net or constant(net):
            return True
        return len(self.drivers.get(net, [])) + len(self.loads.get(net, [])) <= 1

    def group_of(self, name):
        """Group of a spare or of a spare group's tie cell, by its first tie net."""
        return self.member.get(name)

    def group_ties(self, group):
        return sorted(self.tie_nets[net] for net in self.group_nets[group])

    def counts(self):
        """Spares by master, in master order."""
        totals = {}
        for master in self.spares.values():
            totals[master] = totals.get(master, 0) + 1
        return dict(sorted(totals.items()))

    def summary(self):
        counts = ", ".join(f"{count} {master}" for master, count in self.counts().items())
        return (f"{len(self.spares)} spares in {len(self.groups)} groups on {len(self.spare_ties)} tie cells"
                + (f" ({counts})" if counts else ""))


# Netlist

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/", re.S)
DECLARATION = re.compile(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]*);")
INSTANCE = re.compile(r"(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(((?:\s*\.\w+\s*\((?:[^()]*)\)\s*,?)*)\s*\)\s*;")
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
NAME = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")


def read_netlist(path, top="sweetpea"):
    """Ports {net: direction} and cells {name: (master, {pin: net})} of a flat netlist.
    Any statement that is not a declaration or a cell with named connections is refused."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise SpareError(f"cannot read {path}: {error.strerror}")
    head = re.search(r"^module\s+" + re.escape(top) + r"\s*\([^;]*\);", text, re.M)
    if not head:
        raise SpareError(f"{path}: no module {top}")
    position = head.end()
    ports = {}
    cells = {}
    while True:
        skip = TOKEN.match(text, position)
        while skip and skip.end() > position:
            position = skip.end()
            skip = TOKEN.match(text, position)
        if text.startswith("endmodule", position):
            break
        declaration = DECLARATION.match(text, position)
        if declaration:
            kind, high, low, names = declaration.groups()
            for name in (name.strip() for name in names.split(",")):
                if not NAME.fullmatch(name):
                    raise SpareError(f"{path}:{text.count(chr(10), 0, position) + 1}: cannot read {kind} {name!r}")
                if kind in ("input", "output"):
                    if high is None:
                        ports[name] = kind
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            ports[f"{name}[{bit}]"] = kind
                elif kind == "inout":
                    raise SpareError(f"{path}: inout port {name} is not read")
            position = declaration.end()
            continue
        instance = INSTANCE.match(text, position)
        if instance:
            master, name, body = instance.groups()
            pins = {}
            for pin, net in CONNECTION.findall(body):
                net = net.strip()
                if net and not (NAME.fullmatch(net) or constant(net) or
                                re.fullmatch(r"\{[^{}]*\}", net, re.S)):
                    raise SpareError(f"{path}: {plain(name)} pin {pin}: cannot read net {net!r}")
                pins[pin] = plain(net) if net.startswith("\\") else re.sub(r"\s+", " ", net)
            cells[plain(name)] = (master, pins)
            position = instance.end()
            continue
        line = text.count("\n", 0, position) + 1
        raise SpareError(f"{path}:{line}: cannot read {text[position:position + 60].splitlines()[0]!r}")
    return ports, cells


def from_netlist(path, library=None):
    library = library or Library()
    ports, cells = read_netlist(path)
    return Spares(cells, library, ports)


# Layout

def cells_from_nets(masters, nets, pin_directions):
    """Cells {name: (master, {pin: net})} and ports {net: direction} of a DEF's components
    {name: master} and nets {net: [(instance, pin)]}, where instance PIN is a block pin."""
    cells = {name: (master, {}) for name, master in masters.items()}
    ports = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                direction = pin_directions.get(pin)
                if direction is None:
                    raise SpareError(f"net {net} names pin {pin}, which has no direction in PINS")
                ports[net] = direction
            elif instance not in cells:
                raise SpareError(f"net {net} names {instance}, which is no component")
            else:
                cells[instance][1][pin] = net
    return cells, ports


def read_def(path):
    """Units, die, components {name: (master, x, y, orient)} in um, pin directions and net
    connections of a DEF. A statement that does not parse, or a section whose count differs
    from its header, is refused."""
    design = {"dbu": None, "die": None, "components": {}, "pins": {}, "pin_places": {}, "nets": {}}
    declared = {}
    section = None
    words = []
    wiring = False

    def refuse(number, message):
        raise SpareError(f"{path}:{number}: {message}")

    def finish(number):
        if not words or words[0] != "-" or len(words) < 2:
            refuse(number, f"{section} statement does not start with '- name'")
        name = plain(words[1])
        if section == "COMPONENTS":
            if len(words) < 3:
                refuse(number, f"component {name} has no master")
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    try:
                        if words[index + 1] != "(" or words[index + 4] != ")":
                            raise ValueError
                        place = (int(words[index + 2]) / design["dbu"], int(words[index + 3]) / design["dbu"],
                                 words[index + 5])
                    except (IndexError, ValueError):
                        refuse(number, f"component {name}: cannot read its place")
            design["components"][name] = (words[2],) + (place or (None, None, None))
        elif section == "PINS":
            direction = None
            if "DIRECTION" in words:
                direction = words[words.index("DIRECTION") + 1].lower()
            design["pins"][name] = direction
            design["pin_places"][name] = tuple(tuple(words[index:index + 6]) for index, word in enumerate(words)
                                               if word in ("PLACED", "FIXED", "COVER"))
        else:
            connections = []
            index = 2
            while index < len(words):
                if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                    refuse(number, f"net {name}: cannot read connection {' '.join(words[index:index + 4])!r}")
                instance = words[index + 1]
                connections.append(("PIN" if instance == "PIN" else plain(instance), words[index + 2]))
                index += 4
            design["nets"][name] = connections

    try:
        handle = open(path)
    except OSError as error:
        raise SpareError(f"cannot read {path}: {error.strerror}")
    with handle:
        number = 0
        for number, line in enumerate(handle, 1):
            if section is None:
                fields = line.split()
                if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["dbu"] = float(fields[3])
                elif fields[:1] == ["DIEAREA"]:
                    numbers = re.findall(r"-?\d+", line)
                    if len(numbers) != 4 or not design["dbu"]:
                        refuse(number, "cannot read DIEAREA")
                    design["die"] = tuple(int(value) / design["dbu"] for value in numbers)
                elif fields[:1] and fields[0] in ("COMPONENTS", "PINS", "NETS"):
                    if len(fields) != 3 or not fields[1].isdigit() or fields[2] != ";":
                        refuse(number, f"cannot read the {fields[0]} header")
                    if fields[0] in declared:
                        refuse(number, f"a second {fields[0]} section")
                    if fields[0] == "COMPONENTS" and not design["dbu"]:
                        refuse(number, "COMPONENTS before UNITS")
                    section = fields[0]
                    declared[section] = int(fields[1])
                continue
            if wiring:
                if line.rstrip().endswith(";"):
                    finish(number)
                    words, wiring = [], False
                continue
            fields = line.split()
            if fields == ["END", section]:
                if words:
                    refuse(number, f"END {section} inside a statement")
                found = len(design[section.lower()])
                if found != declared[section]:
                    refuse(number, f"{found} {section.lower()} read, the header declares {declared[section]}")
                section = None
                continue
            for word in fields:
                if section == "NETS" and word == "+" and words:
                    wiring = True
                    break
                if word == ";":
                    finish(number)
                    words = []
                elif word.endswith(";"):
                    words.append(word[:-1])
                    finish(number)
                    words = []
                else:
                    words.append(word)
            if wiring and line.rstrip().endswith(";"):
                finish(number)
                words, wiring = [], False
    if section is not None:
        refuse(number, f"the file ends inside {section}")
    missing = [name for name in ("COMPONENTS", "PINS", "NETS") if name not in declared]
    if missing or design["die"] is None:
        raise SpareError(f"{path}: no {', '.join(missing or ['DIEAREA'])}")
    return design


def from_def(design, library=None):
    library = library or Library()
    cells, ports = cells_from_nets({name: fields[0] for name, fields in design["components"].items()},
                                   design["nets"], design["pins"])
    return Spares(cells, library, ports)
