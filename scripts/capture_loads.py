"""Scan loads and capture inputs, solved for, under which every clock gate captures."""

import gzip
import os
import re
import subprocess

LIBRARIES = ("asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz", "asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
             "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz", "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
             "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib")


class LoadError(Exception):
    pass


# Three-valued logic, X is None

def logic_and(*values):
    if 0 in values:
        return 0
    return None if None in values else 1


def logic_or(*values):
    if 1 in values:
        return 1
    return None if None in values else 0


def logic_not(value):
    return None if value is None else 1 - value


def logic_xor(first, second):
    return None if first is None or second is None else first ^ second


# Liberty functions

def parse_function(text):
    """Tree of a Liberty function, of ('var', pin), ('const', bit), ('not', x) and ('and' | 'or' | 'xor', [x...])."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^&|()']|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        token = peek()
        if token is None or (expected and token != expected):
            raise LoadError(f"cannot read the Liberty function {text!r}")
        position += 1
        return token

    def sum_of():
        terms = [xor_of()]
        while peek() in ("+", "|"):
            take()
            terms.append(xor_of())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def xor_of():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        tree = terms[0]
        for term in terms[1:]:
            tree = ("xor", [tree, term])
        return tree

    def product():
        factors = [unary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            factors.append(unary())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take()
        if token == "(":
            tree = sum_of()
            take(")")
        elif token in ("0", "1"):
            tree = ("const", int(token))
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            tree = ("var", token)
        else:
            raise LoadError(f"cannot read the Liberty function {text!r}")
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    tree = sum_of()
    if position != len(tokens):
        raise LoadError(f"cannot read the Liberty function {text!r}")
    return tree


def tree_pins(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    if tree[0] == "not":
        return tree_pins(tree[1])
    return set().union(*(tree_pins(branch) for branch in tree[1]))


def python_text(tree, slots):
    kind = tree[0]
    if kind == "var":
        return f"values[{slots[tree[1]]}]"
    if kind == "const":
        return str(tree[1])
    if kind == "not":
        return f"logic_not({python_text(tree[1], slots)})"
    inner = ", ".join(python_text(branch, slots) for branch in tree[1])
    return f"logic_{kind}({inner})"


def verilog_text(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog_text(tree[1], names)}"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(verilog_text(branch, names) for branch in tree[1]) + ")"


def read_cells(folder):
    """Pins and functions of every kit cell, by its RVT name."""
    cells = {}
    for name in LIBRARIES:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            raise LoadError(f"missing Liberty file {path}")
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as file:
            text = file.read()
        cell = pin = None
        for match in re.finditer(r"^\s*(cell|pin|ff|latch|statetable)\s*\(\s*\"?([^\")]*)\"?|"
                                 r"^\s*(direction|function|next_state|clock_gating_integrated_cell)\s*:"
                                 r"\s*\"?([^\";]*)\"?\s*;", text, re.M):
            group, label, key, value = match.groups()
            if group == "cell":
                cell = cells.setdefault(label, {"outputs": {}, "kind": "comb"})
                pin = None
            elif cell is None:
                continue
            elif group == "pin":
                pin = label
            elif group in ("ff", "latch", "statetable"):
                if cell["kind"] != "icg":
                    cell["kind"] = "ff" if group == "ff" else "state"
                pin = None
            elif key == "clock_gating_integrated_cell":
                cell["kind"] = "icg"
            elif key == "next_state":
                cell["next_state"] = parse_function(value)
            elif pin is None:
                continue
            elif key == "direction" and value == "output":
                cell["outputs"].setdefault(pin, None)
            elif key == "function":
                cell["outputs"][pin] = parse_function(value)
    return cells


def check_scan_cell(name, cell):
    """The loads are written as the bit shifted in, so QN must be its inverse."""
    tree = cell.get("next_state")
    if cell["kind"] != "ff" or tree is None or not {"D", "SE", "SI"} <= tree_pins(tree) or \
            cell["outputs"].get("QN") != ("var", "IQN"):
        raise LoadError(f"{name}: not a scan flop with QN = IQN in the kit's Liberty")
    slots = {"D": 0, "SE": 1, "SI": 2}
    step = eval("lambda values: " + python_text(tree, slots))
    for shifted in (0, 1):
        if step([None, 1, shifted]) != 1 - shifted:
            raise LoadError(f"{name}: the kit's Liberty does not shift SI into IQN inverted")


# Netlist

def read_netlist(text, cells):
    instances = []
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        kit_name = re.sub(r"_ASAP7_75t_(?:L|SL|R)$", "_ASAP7_75t_R", cell)
        instances.append((kit_name if kit_name in cells else cell, name.lstrip("\\"), pins))
    return instances


def port_bit(net):
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", net)
    return (match.group(1), int(match.group(2) or 0)) if match else (None, None)


class Netlist:
    def __init__(self, text, cells, chained, constants, free_inputs):
        self.cells = cells
        self.functions = {}
        self.driver = {}
        self.gates = {}
        self.scan_out = {}
        self.flops = {}
        ports = set(re.findall(r"^\s*input\s+(?:\[\d+:0\]\s*)?(\w+)\s*;", text, re.M))
        checked = set()
        for cell, name, pins in read_netlist(text, cells):
            kind = cells.get(cell, {}).get("kind")
            if kind == "comb":
                for pin, tree in cells[cell]["outputs"].items():
                    if pin in pins and pins[pin]:
                        if tree is None:
                            raise LoadError(f"{cell}: output {pin} has no function in the kit's Liberty")
                        inputs = self.function(cell, pin)[2]
                        if set(inputs) - set(pins):
                            raise LoadError(f"{name}: pins {', '.join(sorted(set(inputs) - set(pins)))} unconnected")
                        self.driver[pins[pin]] = (cell, pin, name, [pins[input_pin] for input_pin in inputs])
            elif kind == "icg":
                self.gates[name] = pins
            elif cell.startswith("SDFH") and name in chained:
                if cell not in checked:
                    check_scan_cell(cell, cells[cell])
                    checked.add(cell)
                self.scan_out[pins.get("QN")] = name
                self.flops[name] = (cell, pins)
        self.ports = ports
        self.constants = constants
        self.free_inputs = free_inputs
        self.gclk = {pins.get("GCLK"): name for name, pins in self.gates.items()}

    def function(self, cell, pin):
        """Evaluator, tree and input pins, in the evaluator's order, of one output of a cell."""
        key = (cell, pin)
        if key not in self.functions:
            tree = self.cells[cell]["outputs"][pin]
            inputs = sorted(tree_pins(tree))
            slots = {name: index for index, name in enumerate(inputs)}
            self.functions[key] = (eval("lambda values: " + python_text(tree, slots)), tree, inputs)
        return self.functions[key]

    def source(self, net):
        """('const', bit), ('input', port, bit), ('flop', name) or ('x',) for a net that no cell of the cones drives."""
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            return ("const", int(net[-1]))
        if net in self.scan_out:
            return ("flop", self.scan_out[net])
        port, bit = port_bit(net)
        if port in self.ports:
            if port in self.constants:
                return ("const", self.constants[port] >> bit & 1)
            if port in self.free_inputs:
                return ("input", port, bit)
        return ("x",)

    def clock_gate(self, net, sink):
        """The gate that drives a clock net through buffers and inverters, or None for a port."""
        for _ in range(len(self.driver) + 1):
            if net in self.gclk:
                return self.gclk[net]
            if net in self.driver:
                cell, pin, name, inputs = self.driver[net]
                tree = self.cells[cell]["outputs"][pin]
                if len(inputs) == 1 and (tree[0] == "var" or (tree[0] == "not" and tree[1][0] == "var")):
                    net = inputs[0]
                    continue
            port, _ = port_bit(net)
            if port in self.ports:
                return None
            raise LoadError(f"the clock of {sink} traces back to {net}, neither a clock gate nor a port")
        raise LoadError(f"the clock of {sink} loops")

    def parent(self, gate):
        return self.clock_gate(self.gates[gate].get("CLK"), gate)

    def cone(self, nets, limit=None):
        """Cells of the fan-in of nets in evaluation order, and the source nets they reach;
        None once the cone has more than limit cells."""
        order = []
        sources = []
        state = {}
        cells = 0
        for root in nets:
            stack = [(root, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    state[net] = 2
                    order.append(net)
                    continue
                if net in state:
                    if state[net] == 1:
                        raise LoadError(f"combinational loop through {net}")
                    continue
                if net not in self.driver:
                    state[net] = 2
                    sources.append(net)
                    continue
                state[net] = 1
                cells += 1
                if limit is not None and cells > limit:
                    return None
                stack.append((net, True))
                for input_net in reversed(self.driver[net][3]):
                    if state.get(input_net) != 2:
                        stack.append((input_net, False))
        return order, sources


class Target:
    """Capture condition of one clock gate: ENA or SE high on it and on every gate above it,
    and with a flop given, that flop taking a value other than its load."""

    def __init__(self, netlist, gate, flop=None):
        self.gate = gate
        self.chain = []
        while gate is not None:
            pins = netlist.gates[gate]
            if not pins.get("ENA") or not pins.get("SE"):
                raise LoadError(f"{gate}: ENA or SE unconnected")
            self.chain.append((pins["ENA"], pins["SE"]))
            gate = netlist.parent(gate)
            if len(self.chain) > len(netlist.gates):
                raise LoadError(f"{self.gate}: the clock gates loop")
        roots = [net for pair in self.chain for net in pair]
        self.flop = None
        if flop is not None:
            cell, pins = netlist.flops[flop]
            tree = netlist.cells[cell]["next_state"]
            data_pins = sorted(tree_pins(tree))
            if not all(pins.get(pin) for pin in data_pins):
                raise LoadError(f"{flop}: {', '.join(data_pins)} not all connected")
            step = eval("lambda values: " + python_text(tree, {pin: slot for slot, pin in enumerate(data_pins)}))
            self.flop = (("flop", flop), step, tree, data_pins, [pins[pin] for pin in data_pins])
            roots += self.flop[4]
        self.order, source_nets = netlist.cone(roots)
        self.sources = {net: netlist.source(net) for net in source_nets}
        self.steps = []
        for net in self.order:
            cell, pin, _, inputs = netlist.driver[net]
            self.steps.append((netlist.function(cell, pin)[0], inputs, net))
        self.variables = sorted({source for source in self.sources.values() if source[0] in ("flop", "input")} |
                                ({self.flop[0]} if self.flop else set()))

    def evaluate(self, assignment):
        """Three-valued value of the open condition under assignment {variable: bit}, other variables X."""
        values = {}
        for net, source in self.sources.items():
            if source[0] == "const":
                values[net] = source[1]
            elif source[0] == "flop":
                values[net] = logic_not(assignment.get(source))
            elif source[0] == "input":
                values[net] = assignment.get(source)
            else:
                values[net] = None
        for function, inputs, net in self.steps:
            values[net] = function([values[input_net] for input_net in inputs])
        opened = logic_and(*(logic_or(values[enable], values[test]) for enable, test in self.chain))
        if self.flop is None:
            return opened
        variable, step, _, _, nets = self.flop
        return logic_and(opened, logic_xor(step([values[net] for net in nets]), logic_not(assignment.get(variable))))

    def verilog(self, module, netlist, index):
        """A module of the cone whose output open is the condition, with one input per variable."""
        names = {}
        lines = []
        for net, source in self.sources.items():
            if source[0] == "const":
                names[net] = f"1'b{source[1]}"
            elif source[0] == "x":
                names[net] = "1'bx"
            elif source[0] == "flop":
                names[net] = f"~c{index[source]}"
            else:
                names[net] = f"c{index[source]}"
        for number, net in enumerate(self.order):
            names[net] = f"n{number}"
        for number, net in enumerate(self.order):
            cell, pin, _, inputs = netlist.driver[net]
            _, tree, input_pins = netlist.function(cell, pin)
            pins = dict(zip(input_pins, (names[input_net] for input_net in inputs)))
            lines.append(f"  assign n{number} = {verilog_text(tree, pins)};")
        variables = [f"c{index[variable]}" for variable in self.variables]
        condition = " & ".join(f"({names[enable]} | {names[test]})" for enable, test in self.chain)
        if self.flop is not None:
            variable, _, tree, data_pins, nets = self.flop
            data = verilog_text(tree, {pin: names[net] for pin, net in zip(data_pins, nets)})
            condition += f" & ({data} ^ ~c{index[variable]})"
        head = [f"module {module}({', '.join(variables + ['open'])});"]
        if variables:
            head.append(f"  input {', '.join(variables)};")
        head.append("  output open;")
        if self.order:
            head.append(f"  wire {', '.join(f'n{number}' for number in range(len(self.order)))};")
        return "\n".join(head + lines + [f"  assign open = {condition};", "endmodule", ""])


def run_solver(solver, scripts, timeout):
    """Run the solver on each script at once and return the text of each log."""
    runs = []
    try:
        for script in scripts:
            log = script.removesuffix(".ys") + ".log"
            runs.append((subprocess.Popen(solver.split() + ["-q", "-l", log, script], stdout=subprocess.DEVNULL,
                                          stderr=subprocess.STDOUT), log))
    except FileNotFoundError:
        raise LoadError(f"SAT solver {solver.split()[0]} not found")
    texts = []
    for process, log in runs:
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            for other, _ in runs:
                other.kill()
            raise LoadError(f"SAT solver still running after {timeout} s, see {log}")
        if code != 0:
            raise LoadError(f"SAT solver exit {code}, see {log}")
        with open(log) as file:
            texts.append((file.read(), log))
    return texts


def solve_targets(targets, netlist, solver, work, stage, threads, timeout):
    """Cut-down load of each target, or None where the solver proves there is none."""
    variables = sorted({variable for target in targets.values() for variable in target.variables})
    index = {variable: number for number, variable in enumerate(variables)}

    # Flops off the chains, macro outputs and the other inputs stay X in the
    # cones, and the solver models X, so a model meets the condition whatever
    # they hold. Targets on the same nets share a cone. The cones are split
    # over as many solver runs as threads, and each is read into a fresh
    # design, because a run that holds all of them is four times slower.
    shared = {}
    for name, target in targets.items():
        shared.setdefault((tuple(target.chain), target.flop and target.flop[0]), name)
    modules = {name: f"{stage}_{number}" for number, name in enumerate(shared.values())}
    os.makedirs(work, exist_ok=True)
    scripts = [os.path.join(work, f"{stage}_run{number}.ys") for number in range(min(threads, len(modules)))]
    lines = [[] for _ in scripts]
    for number, (name, module) in enumerate(modules.items()):
        source = os.path.join(work, f"{module}.v")
        with open(source, "w") as file:
            file.write(f"// {name}\n" + targets[name].verilog(module, netlist, index))
        lines[number % len(scripts)] += ["design -reset", f"read_verilog {source}", f"log === {module}",
                                         f"sat -enable_undef -set-def-inputs -set open 1 -show-inputs "
                                         f"-timeout {timeout} {module}"]
    for script, body in zip(scripts, lines):
        with open(script, "w") as file:
            file.write("\n".join(body) + "\n")
    answers = {}
    for log_text, log in run_solver(solver, scripts, timeout * (len(modules) + 1)):
        sections = re.split(r"^=== (\w+)\s*$", log_text, flags=re.M)
        answers.update((module, (answer, log)) for module, answer in zip(sections[1::2], sections[2::2]))

    # Each model is checked with our own evaluator and cut down to the bits it
    # needs, so that the loads of different gates can share a pattern.
    cubes = {}
    for name, target in targets.items():
        module = modules[shared[(tuple(target.chain), target.flop and target.flop[0])]]
        if module not in answers:
            raise LoadError(f"no solver answer for {name} ({module})")
        answer, log = answers[module]
        if "TIMEOUT" in answer:
            raise LoadError(f"the solver timed out on {name} ({module}) after {timeout} s, see {log}")
        if "SAT solving finished - no model found." in answer:
            cubes[name] = None
            continue
        if "SAT solving finished - model found:" not in answer:
            raise LoadError(f"solver gave no verdict for {name} ({module}), see {log}")
        bits = dict(re.findall(r"^\s*\\c(\d+)\s+\S+\s+\S+\s+([01x])\s*$", answer, re.M))
        assignment = {}
        for variable in target.variables:
            bit = bits.get(str(index[variable]))
            if bit not in ("0", "1"):
                raise LoadError(f"solver left {variable} of {name} unset, see {log}")
            assignment[variable] = int(bit)
        if target.evaluate(assignment) != 1:
            raise LoadError(f"the solver's load does not meet {module} in our evaluation, see {log}")
        for variable in target.variables:
            value = assignment.pop(variable)
            if target.evaluate(assignment) != 1:
                assignment[variable] = value
        cubes[name] = assignment
    return cubes


def solve(text, chained, constants, free_inputs, library_folder, solver, work, threads, timeout):
    """Per gate, the bits of a load under which it captures, or None if no load opens it; the
    packed patterns, the gates of each, and the gates whose load also makes a flop change."""
    cells = read_cells(library_folder)
    netlist = Netlist(text, cells, set(chained), constants, free_inputs)
    if not netlist.gates:
        return {}, [], [], set()

    # We ask that one flop per gate take a new value, picked for a data cone
    # without unknowns and then for the fewest cells. Where no load does that,
    # the gate only has to open and we rely on the random fill of the rest.
    behind = {}
    for flop, (_, pins) in netlist.flops.items():
        gate = netlist.clock_gate(pins.get("CLK"), flop)
        if gate is not None:
            behind.setdefault(gate, []).append(flop)
    picked = {}
    for gate, flops in sorted(behind.items()):
        best = None
        for flop in sorted(flops):
            nets = [net for pin, net in netlist.flops[flop][1].items() if pin in ("D", "SE", "SI")]
            cone = netlist.cone(nets, best[1] if best and not best[0] else None)
            if cone is not None:
                rank = (any(netlist.source(net) == ("x",) for net in cone[1]), len(cone[0]), flop)
                best = min(best, rank) if best else rank
        picked[gate] = best[2]
    changing = solve_targets({name: Target(netlist, name, picked[name]) for name in sorted(picked)},
                             netlist, solver, work, "change", threads, timeout)
    cubes = {name: cube for name, cube in changing.items() if cube is not None}
    rest = sorted(set(netlist.gates) - set(cubes))
    if rest:
        cubes.update(solve_targets({name: Target(netlist, name) for name in rest},
                                   netlist, solver, work, "open", threads, timeout))
    targets = {name: Target(netlist, name, picked[name] if name not in rest else None) for name in cubes}

    # First-fit packing, largest load first. A cut-down load meets its
    # condition in three-valued logic, so more known bits cannot undo it.
    patterns = []
    members = []
    for name in sorted((name for name in cubes if cubes[name] is not None), key=lambda name: (-len(cubes[name]), name)):
        cube = cubes[name]
        for pattern, names in zip(patterns, members):
            if all(pattern.get(variable, value) == value for variable, value in cube.items()):
                pattern.update(cube)
                names.append(name)
                break
        else:
            patterns.append(dict(cube))
            members.append([name])
    for pattern, names in zip(patterns, members):
        for name in names:
            if targets[name].evaluate(pattern) != 1:
                raise LoadError(f"a packed pattern no longer meets the load of {name}")
    return dict(sorted(cubes.items())), patterns, members, set(netlist.gates) - set(rest)
