#!/usr/bin/env python3
"""Check in a four-state simulation that the block's outputs are known after reset."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

# Outputs that must be known after reset. result_data is reported too, but the
# interface leaves it undefined while result_valid is low, so it can be named
# with --undefined-data.
OUTPUTS = ["tile_ready", "result_valid", "result_last", "mbist_done", "mbist_fail", "scan_out",
           "result_data", "ring_out_valid", "ring_out_data", "handshakes_in_reset"]

parser = argparse.ArgumentParser()
parser.add_argument("--simulator", required=True,
                    help="the simulator's command, with {files}, {top} and {seed} to fill in")
parser.add_argument("--rtl", nargs="*", help="sources of the block, by default those of design.json")
parser.add_argument("--netlist", help="a netlist of the block instead of the RTL")
parser.add_argument("--models", default="tb/fakeram_256x64.v", help="models of the macros")
parser.add_argument("--bench", default="tb/reset_x_tb.sv")
parser.add_argument("--out", default="build/sim-reset/rtl")
parser.add_argument("--test-mode", default="0,1", help="values of test_mode, one run each")
parser.add_argument("--undefined-data", action="append", default=[], metavar="OUTPUT",
                    help="report OUTPUT when unknown, without failing")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--timeout", type=int, default=1200, help="seconds a run")
args = parser.parse_args()


def fail(message):
    sys.exit(f"reset-sim: {message}")


for name in args.undefined_data:
    if name not in OUTPUTS:
        fail(f"--undefined-data {name} is not one of {', '.join(OUTPUTS)}")

with open("design.json") as file:
    design = json.load(file)
periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
if "clk" not in periods or "ring_clk" not in periods:
    fail("design.json gives no period for clk or ring_clk")

os.makedirs(args.out, exist_ok=True)
if args.netlist:
    if not os.path.isfile(args.netlist):
        fail(f"missing file {args.netlist}")
    # The kit has models of the RVT cells only. The LVT and SLVT cells have the
    # same function and pins, so the copy names the RVT twin of every cell.
    with open(args.netlist) as file:
        netlist = file.read()
    netlist = re.sub(r"^(\s*\w+_ASAP7_75t_)(?:L|SL)(?=\s)", r"\1R", netlist, flags=re.M)
    sources = [os.path.join(args.out, "netlist.v")]
    with open(sources[0], "w") as file:
        file.write(netlist)
else:
    sources = args.rtl or design["files"]
for path in sources + [args.bench] + args.models.split():
    if not os.path.isfile(path):
        fail(f"missing file {path}")

files = os.path.join(args.out, "files.f")
with open(files, "w") as file:
    file.write("\n".join([args.bench] + sources + args.models.split()) + "\n")

failed_runs = 0
for test_mode in args.test_mode.split(","):
    folder = os.path.join(args.out, f"test_mode_{test_mode}")
    os.makedirs(folder, exist_ok=True)
    command = shlex.split(args.simulator.format(files=files, top="reset_x_tb", seed=args.seed)) + [
        f"+test_mode={test_mode}", f"+period_ns={periods['clk']}", f"+ring_period_ns={periods['ring_clk']}"]
    with open(os.path.join(folder, "run.cmd"), "w") as file:
        file.write(shlex.join(command) + "\n")
    log = os.path.join(folder, "run.log")
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"test_mode={test_mode}: still running after {args.timeout} s, see {log}")
    seconds = time.monotonic() - start
    with open(log, errors="replace") as file:
        lines = file.read().splitlines()
    if result.returncode != 0 or "reset_x_tb: done" not in lines:
        fail(f"test_mode={test_mode}: simulator exit {result.returncode}, see {log}")

    verdicts = {}
    for line in lines:
        match = re.match(r"(known|UNKNOWN)\s+(\w+)(.*)", line)
        if match:
            verdicts[match.group(2)] = (match.group(1) == "known", match.group(3).strip())
    missing = [name for name in OUTPUTS if name not in verdicts]
    if missing:
        fail(f"test_mode={test_mode}: no verdict for {', '.join(missing)} in {log}")

    print(f"reset-sim: test_mode={test_mode}, {seconds:.0f} s, {log}")
    misses = 0
    for name in OUTPUTS:
        known, detail = verdicts[name]
        if known:
            verdict = "pass"
        elif name in args.undefined_data:
            verdict = f"undefined by the interface, unknown {detail}"
        else:
            verdict = f"FAIL, unknown {detail}"
            misses += 1
        print(f"  {name:<20} {verdict}")
    failed_runs += bool(misses)

runs = len(args.test_mode.split(","))
print(f"{runs - failed_runs} passed, {failed_runs} failed")
sys.exit(1 if failed_runs else 0)
