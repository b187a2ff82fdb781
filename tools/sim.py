#!/usr/bin/env python3
"""Run every testbench run of design.json in poppy, four-state."""

import argparse
import json
import os
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--simulator", required=True, help="the simulator's command and library options")
parser.add_argument("--models", default="", help="models of macros, added unless the bench lists them")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--only", help="run only the runs whose name contains this")
parser.add_argument("--copy", help="folder of changed copies: a design or bench file whose name it holds is read "
                    "from there, and the runs are written under it")
args = parser.parse_args()


def source(path):
    if args.copy and os.path.isfile(os.path.join(args.copy, os.path.basename(path))):
        return os.path.join(args.copy, os.path.basename(path))
    return path


with open("design.json") as file:
    design = json.load(file)
bench = design["bench"]
if not bench or not bench.get("plusargs"):
    sys.exit("sim: design.json lists no bench runs")

if args.copy and not os.path.isdir(args.copy):
    sys.exit(f"sim: no folder {args.copy}")
files = [source(path) for path in list(design["files"]) + list(bench["files"])]
files += [model for model in args.models.split() if model not in files]
options = []
for folder in list(design.get("inc") or []) + list(bench.get("inc") or []):
    options.append(f"+incdir+{folder}")
for define in list(design.get("defines") or []) + list(bench.get("defines") or []):
    options.append(f"+define+{define}")
if bench.get("timescale"):
    options += ["--timescale", bench["timescale"]]
period_ns = design["clocks"][0]["period_ns"]

failed = []
ran = 0
for plusargs in bench["plusargs"]:
    name = ",".join(word.lstrip("+") for word in plusargs.split())
    if args.only and args.only not in name:
        continue
    ran += 1
    folder = os.path.join(args.copy or "build", "sim", name.replace("/", "_"))
    os.makedirs(folder, exist_ok=True)
    command = shlex.split(args.simulator) + options + files + [
        "--top", bench["top"], "--seed", str(args.seed)] + shlex.split(plusargs) + [f"+period_ns={period_ns}"]
    with open(os.path.join(folder, "run.cmd"), "w") as file:
        file.write(shlex.join(command) + "\n")
    log = os.path.join(folder, "run.log")
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    with open(log, errors="replace") as file:
        lines = [line.rstrip() for line in file if line.strip()]
    last = lines[-1] if lines else ""
    passed = result.returncode == 0 and last == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)
    print(f"{'pass' if passed else 'FAIL'}  {name}  ({log}: {last})")
    if not passed:
        failed.append(name)

if ran == 0:
    sys.exit(f"sim: no bench run matches {args.only}")
if failed:
    sys.exit(f"sim: {len(failed)} run(s) failed: {' '.join(failed)}")
