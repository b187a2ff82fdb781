#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a stitched netlist and check it, or
with --capture check that one capture edge in test mode reaches the flops of every clock gate."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time

CLOCKS = {chain: "clk" for chain in range(7)}
CLOCKS[7] = "ring_clk"
OVERLAP = 64
# A gate shut in capture leaves every flop of its own as loaded, so it shows
# exactly 0 changed bits. The floor on the share of all captured bits that
# change is half the 11% measured on the placed and routed netlists, and only
# catches a capture that did not happen. A flop that takes a D independent of
# its loaded value changes half the time and a holding flop never does, so a
# share above half means the load or unload polarity is wrong.
CAPTURE_SHARE = 0.05
CAPTURE_CEILING = 0.5
# The functional gates open on their own pending work, which a random load
# sets in some patterns only. These two must capture in every pattern.
ALWAYS_OPEN = ("u_gate_free", "ring_clk (no gate)")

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
parser.add_argument("--patterns", type=int, default=32, help="capture patterns with --capture")
args = parser.parse_args()
check = "scan-capture" if args.capture else "scan-sim"


def fail(message):
    sys.exit(f"{check}: {message}")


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

# Netlist copy
# The kit has models of the RVT cells only. The LVT and SLVT cells have the same
# function and pins, so the copy names the RVT twin of every cell.
with open(args.netlist) as file:
    netlist = file.read()
scan_flops = {name.lstrip("\\") for name in
              re.findall(r"^\s*SDFH\w+_ASAP7_75t_\w+\s+(\S+)\s*\(", netlist, re.M)}
unknown = sorted(seen - scan_flops)
if unknown:
    fail(f"{len(unknown)} instances of the table are not scan flops of the netlist, first {unknown[0]}")
unchained = sorted(scan_flops - seen)
if unchained:
    fail(f"{len(unchained)} scan flops of the netlist are in no chain, first {unchained[0]}")

os.makedirs(args.out, exist_ok=True)
netlist = re.sub(r"^(\s*\w+_ASAP7_75t_)(?:L|SL)(?=\s)", r"\1R", netlist, flags=re.M)
netlist_copy = os.path.join(args.out, "netlist.v")
with open(netlist_copy, "w") as file:
    file.write(netlist)


def clock_sources(text):
    """Clock gate (or clock port) of every flop, traced back through buffers and inverters."""
    drivers = {}
    sinks = {}
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        name = name.lstrip("\\")
        if cell.startswith("ICG"):
            drivers[pins.get("GCLK")] = ("gate", name)
        elif re.match(r"(BUF|HB\d|INV|CKINV)", cell) and "Y" in pins and "A" in pins:
            drivers[pins["Y"]] = ("net", pins["A"])
        if cell.startswith("SDFH"):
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


# Patterns
# Every chain gets a random stream twice as long as the longest chain and a
# margin, so that a chain up to that length shows its delay with at least
# OVERLAP bits to compare. A capture run loads for as many edges as the
# longest chain and captures on the next, and each unload is the next load.
longest = max(lengths.values())
if args.capture:
    sources = clock_sources(netlist)
    capture = longest
    cycles = (args.patterns + 1) * (capture + 1) + capture
else:
    cycles = 2 * (longest + max(OVERLAP, longest // 4))
generator = random.Random(args.seed)
streams = {chain: [generator.randint(0, 1) for _ in range(cycles)] for chain in CLOCKS}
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
    command.append(f"+capture={capture}")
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
    for pattern in range(args.patterns):
        edge = capture + (pattern + 1) * (capture + 1)
        for chain in sorted(CLOCKS):
            length = lengths[chain]
            for position, flop in enumerate(chains[chain]):
                loaded = streams[chain][edge - 1 - position] ^ (position % 2)
                bit = outputs[chain][edge + length - 1 - position]
                group = counts.setdefault(sources[flop], [[0, 0] for _ in range(args.patterns)])[pattern]
                group[0] += 1
                if bit in "01":
                    group[1] += (int(bit) ^ ((length - position) % 2)) != loaded
                else:
                    unknown.setdefault((pattern, chain), []).append(flop)

    print(f"{check}: {os.path.basename(args.netlist)}, {args.patterns} patterns, "
          f"capture every {capture + 1} edges, {seconds:.0f} s")
    print(f"{'clock gate':<32} {'flops':>6} {'changed':>8} {'share':>7} {'open in':>8}")
    problems = []
    for gate in sorted(counts):
        flops = counts[gate][0][0]
        changed = sum(group[1] for group in counts[gate])
        opened = sum(1 for group in counts[gate] if group[1])
        print(f"{gate:<32} {flops:>6} {changed:>8} {changed / flops / args.patterns:>7.1%} "
              f"{opened:>4} of {args.patterns}")
        if not opened:
            problems.append(f"{gate}: none of its {flops} flops changed in any capture, so its clock was gated off")
        elif gate in ALWAYS_OPEN and opened < args.patterns:
            shut = [str(pattern + 1) for pattern, group in enumerate(counts[gate]) if not group[1]]
            problems.append(f"{gate}: no flop changed in capture of pattern {', '.join(shut)}, "
                            f"so this always-open clock was gated off")
    flops = sum(group[0] for groups in counts.values() for group in groups)
    changed = sum(group[1] for groups in counts.values() for group in groups)
    share = changed / flops
    print(f"{'all':<32} {flops // args.patterns:>6} {changed:>8} {share:>7.1%}")
    shares = [sum(groups[pattern][1] for groups in counts.values()) /
              sum(groups[pattern][0] for groups in counts.values()) for pattern in range(args.patterns)]
    print(f"{'per pattern':<32} {'':>6} {'':>8} {min(shares):>7.1%} to {max(shares):.1%}")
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
          f"of all bits change)")
    sys.exit(1 if problems else 0)

# Checks
# The output after edge k is the input of edge k-L+1, inverted L times. The
# length is measured on its own as the smallest delay, with either polarity,
# at which the whole response matches the stream.
failed = 0
print(f"scan-sim: {os.path.basename(args.netlist)}, {cycles} shift cycles, {seconds:.0f} s")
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
print(f"{len(CLOCKS) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
