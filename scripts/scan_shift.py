#!/usr/bin/env python3
"""Hold the chain table against the netlist's scan connections, then shift a random pattern
through every scan chain of a stitched netlist and check it, or with --capture check that one
capture edge in test mode reaches the flops of every clock gate, over random patterns and
patterns whose loads are chosen to open each gate."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time

import capture_loads
import scan_chains

CLOCKS = {chain: "clk" for chain in range(7)}
CLOCKS[7] = "ring_clk"
OVERLAP = 64
# A gate shut in capture leaves every flop of its own as loaded, so it shows
# exactly 0 changed bits. The floor on the share of all captured bits that
# change is half the 11% measured on the placed and routed netlists, and only
# catches a capture that did not happen. A flop that takes a D independent of
# its loaded value changes half the time and a holding flop never does, so a
# share above half means the load or unload polarity is wrong. Both bounds
# are taken over the random patterns only, where the 11% was measured.
CAPTURE_SHARE = 0.05
CAPTURE_CEILING = 0.5
# The functional gates open on their own pending work or on an input beat,
# which a random load and random inputs set in some patterns only. The gates
# that synthesis infers below them open on narrower conditions that random
# loads seldom meet, so chosen patterns follow the random ones, each loaded to
# open a group of gates. These two must capture in every pattern.
ALWAYS_OPEN = ("u_gate_free", "ring_clk (no gate)")

# Capture inputs
# A tester drives every input of the block. Clocks, resets, test and scan
# controls and the self-test enable keep their fixed values, and the rest take
# a new random value at each capture, packed in this order, first field on the left.
HELD_INPUTS = {"clk": 1, "ring_clk": 1, "rst_n": 1, "ring_rst_n": 1, "test_mode": 1, "scan_en": 1,
               "scan_in": 8, "mbist_en": 1}
RANDOM_INPUTS = {"ring_node_id": 8, "ring_in_valid": 1, "ring_in_data": 8, "result_ready": 1,
                 "tile_coef": 1, "tile_last": 1, "tile_valid": 1, "tile_data": 128}
# Values the bench holds in capture. The solver takes the clocks and scan_in as unknown.
CAPTURE_HELD = {"rst_n": 1, "ring_rst_n": 1, "test_mode": 1, "scan_en": 0, "mbist_en": 0}

parser = argparse.ArgumentParser()
parser.add_argument("--simulator", required=True,
                    help="the simulator's command, with {files}, {top} and {seed} to fill in")
parser.add_argument("--netlist", default="build/pnr/4_placed.v")
parser.add_argument("--chains", default="build/pnr/scan_chains.tsv")
parser.add_argument("--models", default="tb/fakeram_256x64.v", help="models of the macros")
parser.add_argument("--bench", default="tb/scan_shift_tb.sv")
parser.add_argument("--out", default="build/sim-scan")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--timeout", type=int, default=1800, help="seconds")
parser.add_argument("--capture", action="store_true",
                    help="load, capture with scan_en low and unload, in place of the shift check")
parser.add_argument("--patterns", type=int, default=32, help="random capture patterns with --capture")
parser.add_argument("--solver", default="yosys", help="command of the SAT solver for the chosen loads")
parser.add_argument("--liberty", help="folder of the kit's Liberty files, for the cell functions "
                    "(default $FLOW_HOME/platforms/asap7/lib/NLDM)")
parser.add_argument("--threads", type=int, default=4, help="solver runs at once")
parser.add_argument("--solver-timeout", type=int, default=60, help="seconds for one gate")
args = parser.parse_args()
check = "scan-capture" if args.capture else "scan-sim"


def fail(message):
    sys.exit(f"{check}: {message}")


if args.capture and not args.liberty:
    if not os.environ.get("FLOW_HOME"):
        fail("FLOW_HOME is not set, so the kit's Liberty files are not found; give --liberty")
    args.liberty = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")

for path in [args.netlist, args.chains, args.bench] + args.models.split():
    if not os.path.isfile(path):
        fail(f"missing file {path}")

# Chain table
chains = {}
seen = set()
with open(args.chains) as file:
    lines = file.read().splitlines()
if not lines or not lines[0].startswith("#"):
    fail(f"{args.chains}: the first line is not a '#' header")
for number, line in enumerate(lines[1:], start=2):
    fields = line.split("\t")
    if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit() or not fields[3]:
        fail(f"{args.chains}:{number}: not 'chain, clock, position, instance': {line!r}")
    chain, clock, position = int(fields[0]), fields[1], int(fields[2])
    # the layout database escapes brackets, the netlist's escaped names do not
    instance = re.sub(r"\\(.)", r"\1", fields[3])
    if CLOCKS.get(chain) != clock:
        fail(f"{args.chains}:{number}: chain {chain} on clock {clock}")
    members = chains.setdefault(chain, [])
    if position != len(members):
        fail(f"{args.chains}:{number}: chain {chain} position {position}, expected {len(members)}")
    if instance in seen:
        fail(f"{args.chains}:{number}: {instance} listed twice")
    seen.add(instance)
    members.append(instance)
missing_chains = sorted(set(CLOCKS) - set(chains))
if missing_chains:
    fail(f"{args.chains}: no rows for chain {', '.join(map(str, missing_chains))}")
lengths = {chain: len(members) for chain, members in chains.items()}

# Table against the netlist
# A stale table whose chains keep their lengths shifts as well as the right
# one, so its order is held against the chains traced in the netlist. The
# shift is still simulated after a mismatch, as its measured lengths help to
# find the cause, but the check fails. Capture places its loads by position
# and stops here.
os.makedirs(args.out, exist_ok=True)
try:
    traced = scan_chains.Netlist(args.netlist)
    table_agrees = scan_chains.check(args.netlist, args.chains, os.path.join(args.out, "chains.tsv"), traced)
except scan_chains.ChainError as error:
    fail(f"chain table: {error}")
if args.capture and not table_agrees:
    fail(f"{args.chains} differs from the chains of {args.netlist}, so no load can be placed")

# Netlist copy
# The kit has models of the RVT cells only. The LVT and SLVT cells have the same
# function and pins, so the copy names the RVT twin of every cell.
with open(args.netlist) as file:
    netlist = file.read()
# Spares, told by their connections, are on no chain and no clock and shift nothing.
spares = set(traced.spares.spares)
scan_flops = {name.lstrip("\\") for name in
              re.findall(r"^\s*SDFH\w+_ASAP7_75t_\w+\s+(\S+)\s*\(", netlist, re.M)} - spares
unknown = sorted(seen - scan_flops)
if unknown:
    fail(f"{len(unknown)} instances of the table are not scan flops of the netlist, first {unknown[0]}")
unchained = sorted(scan_flops - seen)
if unchained:
    fail(f"{len(unchained)} scan flops of the netlist are in no chain, first {unchained[0]}")

# Every input of the netlist must be either held or random in capture, with
# the width that the bench drives.
if args.capture:
    top = re.search(r"^module\s+sweetpea\b(.*?)^endmodule", netlist, re.M | re.S)
    if not top:
        fail(f"{args.netlist}: no module sweetpea")
    ports = {name: int(high) + 1 if high else 1 for high, name in
             re.findall(r"^\s*input\s+(?:\[(\d+):0\]\s*)?(\w+)\s*;", top.group(1), re.M)}
    bench_inputs = HELD_INPUTS | RANDOM_INPUTS
    for name in sorted(set(ports) | set(bench_inputs)):
        if ports.get(name) != bench_inputs.get(name):
            fail(f"input {name} is {ports.get(name, 'absent')} bits wide in the netlist and "
                 f"{bench_inputs.get(name, 'absent')} in the bench")

netlist = re.sub(r"^(\s*\w+_ASAP7_75t_)(?:L|SL)(?=\s)", r"\1R", netlist, flags=re.M)
netlist_copy = os.path.join(args.out, "netlist.v")
with open(netlist_copy, "w") as file:
    file.write(netlist)


def clock_sources(text, spares):
    """Clock gate (or clock port) of every flop but the spares, traced back through buffers and inverters."""
    drivers = {}
    sinks = {}
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        name = name.lstrip("\\")
        if cell.startswith("ICG"):
            drivers[pins.get("GCLK")] = ("gate", name)
        elif re.match(r"(BUF|HB\d|INV|CKINV)", cell) and "Y" in pins and "A" in pins:
            drivers[pins["Y"]] = ("net", pins["A"])
        if cell.startswith("SDFH") and name not in spares:
            sinks[name] = pins.get("CLK")
    sources = {}
    for flop, net in sinks.items():
        steps = 0
        while net in drivers and drivers[net][0] == "net" and steps <= len(drivers):
            net = drivers[net][1]
            steps += 1
        if net in drivers:
            sources[flop] = drivers[net][1].removesuffix(".u_icg")
        elif net in CLOCKS.values():
            sources[flop] = f"{net} (no gate)"
        else:
            fail(f"the clock of {flop} traces back to {net}, neither a clock gate nor a clock port")
    return sources


# Chosen loads
# A gate that no load can open is reported with the results, so that the run
# still shows what every other gate did.
if args.capture:
    sources = clock_sources(netlist, spares)
    start = time.monotonic()
    try:
        cubes, chosen, members, changing = capture_loads.solve(
            netlist, seen, CAPTURE_HELD, RANDOM_INPUTS, args.liberty, args.solver, os.path.join(args.out, "loads"),
            args.threads, args.solver_timeout)
    except capture_loads.LoadError as error:
        fail(f"chosen loads: {error}")
    solve_seconds = time.monotonic() - start
    cubes = {name.removesuffix(".u_icg"): cube for name, cube in cubes.items()}
    changing = {name.removesuffix(".u_icg") for name in changing}
    members = [[name.removesuffix(".u_icg") for name in names] for names in members]
    patterns = args.patterns + len(chosen)

# Patterns
# Every chain gets a random stream twice as long as the longest chain and a
# margin, so that a chain up to that length shows its delay with at least
# OVERLAP bits to compare. A capture run loads for as many edges as the
# longest chain and captures on the next, and each unload is the next load.
longest = max(lengths.values())
if args.capture:
    capture = longest
    cycles = (patterns + 1) * (capture + 1) + capture
else:
    cycles = 2 * (longest + max(OVERLAP, longest // 4))
with open(args.bench) as file:
    bench = file.read()
depth = re.search(r"localparam int DEPTH = 1 << (\d+);", bench)
capture_depth = re.search(r"localparam int CAPTURES = (\d+);", bench)
if not depth or not capture_depth:
    fail(f"{args.bench}: no DEPTH or CAPTURES")
if cycles > 1 << int(depth.group(1)):
    fail(f"{cycles} cycles, beyond the bench's DEPTH of {1 << int(depth.group(1))}")
if args.capture and patterns + 1 > int(capture_depth.group(1)):
    fail(f"{patterns + 1} captures, beyond the bench's CAPTURES of {capture_depth.group(1)}")

# Input values are drawn after the streams, so the loads do not depend on them.
# Capture 0 warms up, as its load starts from unknown flops. The chosen
# patterns come last, drawn after all of the random ones, which are then the
# same whatever the number of chosen patterns, and set their own bits over
# their random fill.
generator = random.Random(args.seed)
random_cycles = (args.patterns + 1) * (capture + 1) + capture if args.capture else cycles
streams = {chain: [generator.randint(0, 1) for _ in range(random_cycles)] for chain in CLOCKS}
if args.capture:
    input_values = [{name: generator.getrandbits(width) for name, width in RANDOM_INPUTS.items()}
                    for _ in range(args.patterns + 1)]
    for chain in CLOCKS:
        streams[chain] += [generator.randint(0, 1) for _ in range(cycles - random_cycles)]
    input_values += [{name: generator.getrandbits(width) for name, width in RANDOM_INPUTS.items()}
                     for _ in range(len(chosen))]
    place = {flop: (chain, position) for chain, flops in chains.items() for position, flop in enumerate(flops)}
    for number, pattern in enumerate(chosen, start=args.patterns + 1):
        edge = capture + number * (capture + 1)
        for variable, value in pattern.items():
            if variable[0] == "flop":
                chain, position = place[variable[1]]
                streams[chain][edge - 1 - position] = value ^ (position % 2)
            else:
                _, name, bit = variable
                input_values[number][name] = input_values[number][name] & ~(1 << bit) | value << bit
    inputs = os.path.join(args.out, "inputs.mem")
    with open(inputs, "w") as file:
        for values in input_values:
            file.write("".join(f"{values[name]:0{width}b}" for name, width in RANDOM_INPUTS.items()) + "\n")

stimulus = os.path.join(args.out, "stimulus.mem")
with open(stimulus, "w") as file:
    for cycle in range(cycles):
        file.write("".join(str(streams[chain][cycle]) for chain in reversed(range(8))) + "\n")

# Simulation
files = os.path.join(args.out, "files.f")
with open(files, "w") as file:
    file.write("\n".join([args.bench, netlist_copy] + args.models.split()) + "\n")
responses = {"clk": os.path.join(args.out, "clk_response.txt"),
             "ring_clk": os.path.join(args.out, "ring_response.txt")}
for path in responses.values():
    if os.path.exists(path):
        os.remove(path)
command = shlex.split(args.simulator.format(files=files, top="scan_shift_tb", seed=args.seed)) + [
    f"+stimulus={stimulus}", f"+cycles={cycles}",
    f"+clk_response={responses['clk']}", f"+ring_response={responses['ring_clk']}"]
if args.capture:
    command += [f"+capture={capture}", f"+inputs={inputs}"]
with open(os.path.join(args.out, "run.cmd"), "w") as file:
    file.write(shlex.join(command) + "\n")
log = os.path.join(args.out, "run.log")
start = time.monotonic()
try:
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
except subprocess.TimeoutExpired:
    fail(f"simulation still running after {args.timeout} s, see {log}")
seconds = time.monotonic() - start
if result.returncode != 0:
    fail(f"simulator exit {result.returncode}, see {log}")

# The bench prints the value of every random input by name at each capture.
if args.capture:
    with open(log) as file:
        applied = re.findall(r"^scan_shift_tb: capture (\d+) inputs (.*)$", file.read(), re.M)
    if [int(number) for number, _ in applied] != list(range(patterns + 1)):
        fail(f"the bench reported inputs for {len(applied)} captures, expected {patterns + 1}, see {log}")
    for (number, fields), values in zip(applied, input_values):
        seen_values = dict(re.findall(r"(\w+)=(\S+)", fields))
        for name, value in values.items():
            if not re.fullmatch(r"[0-9a-f]+", seen_values.get(name, "")) or int(seen_values[name], 16) != value:
                fail(f"capture {number}: the bench applied {name}={seen_values.get(name)}, "
                     f"expected {value:x}, see {log}")


def read_response(path, width):
    if not os.path.isfile(path):
        fail(f"no response {path}, see {log}")
    with open(path) as file:
        rows = file.read().split()
    if len(rows) != cycles + 1 or rows[-1] != "end":
        fail(f"{path}: {len(rows)} lines, expected {cycles} and 'end'")
    for row in rows[:-1]:
        if len(row) != width or set(row) - set("01xXzZ"):
            fail(f"{path}: unreadable line {row!r}")
    return [row.lower() for row in rows[:-1]]


clk_rows = read_response(responses["clk"], 7)
ring_rows = read_response(responses["ring_clk"], 1)
outputs = {chain: "".join(row[6 - chain] for row in clk_rows) for chain in range(7)}
outputs[7] = "".join(ring_rows)


def expected(stream, delay, invert):
    """Output after edges delay-1 to the end for a chain of delay stages."""
    return stream[invert][:len(stream[invert]) - delay + 1]


# Capture checks
# The first load starts from unknown flops, which write unknown words into the
# macros, so pattern 0 only warms up and patterns 1 to N are checked.
# Pattern i captures on edge C = K + i(K+1). Before it, position p of a chain
# of length L holds the bit presented before edge C-1-p, inverted p times. Its
# captured value leaves scan_out on line C+L-1-p, inverted by its own stage
# and the L-1-p after it.
if args.capture:
    counts = {}
    unknown = {}
    for pattern in range(patterns):
        edge = capture + (pattern + 1) * (capture + 1)
        for chain in sorted(CLOCKS):
            length = lengths[chain]
            for position, flop in enumerate(chains[chain]):
                loaded = streams[chain][edge - 1 - position] ^ (position % 2)
                bit = outputs[chain][edge + length - 1 - position]
                group = counts.setdefault(sources[flop], [[0, 0] for _ in range(patterns)])[pattern]
                group[0] += 1
                if bit in "01":
                    group[1] += (int(bit) ^ ((length - position) % 2)) != loaded
                else:
                    unknown.setdefault((pattern, chain), []).append(flop)

    # Changed bits and shares are over the random patterns.
    random_count = args.patterns
    chosen_count = len(chosen)
    target = {name: number for number, names in enumerate(members, start=random_count + 1) for name in names}
    print(f"{check}: {os.path.basename(args.netlist)}, {random_count} random and {chosen_count} chosen patterns, "
          f"capture every {capture + 1} edges, {len(RANDOM_INPUTS)} inputs random, {len(spares)} spares apart, "
          f"loads solved in {solve_seconds:.0f} s, simulated in {seconds:.0f} s")
    print(f"{'clock gate':<32} {'flops':>6} {'changed':>8} {'share':>7} {'random':>9} {'chosen':>9}")
    problems = []
    for gate, cube in sorted(cubes.items()):
        if cube is None:
            problems.append(f"{gate}: no load opens it in capture, its ENA and SE or those of a gate above it "
                            f"stay low whatever the flops hold, so it is gated off")
    by_random = by_chosen = 0
    missed = []
    for gate in sorted(counts):
        flops = counts[gate][0][0]
        changed = sum(group[1] for group in counts[gate][:random_count])
        opened = [bool(group[1]) for group in counts[gate]]
        random_open = sum(opened[:random_count])
        chosen_open = sum(opened[random_count:])
        by_random += random_open > 0
        by_chosen += random_open == 0 and chosen_open > 0
        if gate in target and not opened[target[gate] - 1]:
            missed.append(gate)
        print(f"{gate:<32} {flops:>6} {changed:>8} {changed / flops / random_count:>7.1%} "
              f"{random_open:>3} of {random_count:<3} {chosen_open:>2} of {chosen_count}")
        if not any(opened):
            note = f", though pattern {target[gate]} was loaded to open it" if gate in target else ""
            problems.append(f"{gate}: none of its {flops} flops changed in any capture{note}, "
                            f"so its clock was gated off")
        elif gate in ALWAYS_OPEN and not all(opened):
            shut = [str(pattern + 1) for pattern, group in enumerate(counts[gate]) if not group[1]]
            problems.append(f"{gate}: no flop changed in capture of pattern {', '.join(shut)}, "
                            f"so this always-open clock was gated off")
    flops = sum(group[0] for groups in counts.values() for group in groups[:random_count])
    changed = sum(group[1] for groups in counts.values() for group in groups[:random_count])
    share = changed / flops
    print(f"{'all':<32} {flops // random_count:>6} {changed:>8} {share:>7.1%}")
    shares = [sum(groups[pattern][1] for groups in counts.values()) /
              sum(groups[pattern][0] for groups in counts.values()) for pattern in range(patterns)]
    print(f"{'per random pattern':<32} {'':>6} {'':>8} {min(shares[:random_count]):>7.1%} to "
          f"{max(shares[:random_count]):.1%}")
    if chosen_count:
        print(f"{'per chosen pattern':<32} {'':>6} {'':>8} {min(shares[random_count:]):>7.1%} to "
              f"{max(shares[random_count:]):.1%}")
    print(f"{len(counts)} clocks: {by_random} capture in random patterns, {by_chosen} more in chosen ones only")
    print(f"{len(cubes)} clock gates: {sum(cube is not None for cube in cubes.values())} with a solved load "
          f"({len(changing)} of them also changing a flop), packed in {chosen_count} patterns, {len(missed)} "
          f"not capturing in the pattern loaded for them{': ' + ', '.join(missed) if missed else ''}")
    if share < CAPTURE_SHARE:
        problems.append(f"{share:.1%} of the captured bits changed, below {CAPTURE_SHARE:.0%}")
    if share > CAPTURE_CEILING:
        problems.append(f"{share:.1%} of the captured bits changed, above {CAPTURE_CEILING:.0%}, "
                        f"so the polarity of load or unload is wrong")
    for (pattern, chain), names in sorted(unknown.items()):
        problems.append(f"pattern {pattern + 1}, chain {chain}: {len(names)} unloaded bits unknown, first {names[0]}")
    for problem in problems:
        print(f"FAIL  {problem}")
    print(f"{check}: {'fail' if problems else 'pass'} (every gate captures in some pattern, "
          f"{' and '.join(ALWAYS_OPEN)} in every one, {CAPTURE_SHARE:.0%} to {CAPTURE_CEILING:.0%} "
          f"of the random patterns' bits change)")
    sys.exit(1 if problems else 0)

# Checks
# The output after edge k is the input of edge k-L+1, inverted L times. The
# length is measured on its own as the smallest delay, with either polarity,
# at which the whole response matches the stream.
failed = 0
print(f"scan-sim: {os.path.basename(args.netlist)}, {cycles} shift cycles, {len(spares)} spares apart, {seconds:.0f} s")
for chain in sorted(CLOCKS):
    length = lengths[chain]
    stream = ["".join(str(bit ^ invert) for bit in streams[chain]) for invert in (0, 1)]
    response = outputs[chain]
    measured = None
    for delay in range(1, cycles - OVERLAP + 2):
        tail = response[delay - 1:]
        if tail == expected(stream, delay, 0):
            measured = (delay, "plain")
            break
        if tail == expected(stream, delay, 1):
            measured = (delay, "inverting")
            break
    polarity = "inverting" if length % 2 else "plain"
    tail = response[length - 1:]
    unknown_bits = sum(1 for bit in tail if bit not in "01")
    errors = sum(1 for got, want in zip(tail, expected(stream, length, length % 2)) if got != want)
    problems = []
    if unknown_bits:
        problems.append(f"unknown after the flush in {unknown_bits} cycles")
    if errors:
        first = next(edge for edge, (got, want) in
                     enumerate(zip(tail, expected(stream, length, length % 2)), start=length - 1) if got != want)
        problems.append(f"{errors} of {len(tail)} bits differ from the table's length, first after edge {first}")
    if measured is None:
        problems.append(f"no delay up to {cycles - OVERLAP + 1} matches")
        seen_text = "none"
    else:
        seen_text = f"{measured[0]} {measured[1]}"
        if measured != (length, polarity):
            problems.append(f"measured {measured[0]} {measured[1]}")
    verdict = "pass" if not problems else "FAIL  " + ", ".join(problems)
    print(f"chain {chain}  {CLOCKS[chain]:<8}  table {length:>5} {polarity:<9}  measured {seen_text:<15}  {verdict}")
    failed += bool(problems)

print(f"scan-sim: {sum(lengths.values())} flops in {len(CLOCKS)} chains")
print(f"{len(CLOCKS) - failed} passed, {failed} failed"
      + ("" if table_agrees else f", and {os.path.basename(args.chains)} differs from the netlist's chains"))
sys.exit(1 if failed or not table_agrees else 0)
