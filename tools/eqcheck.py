#!/usr/bin/env python3
"""Prove a gate netlist of the block equal to its RTL with eqcheck."""

import argparse
import glob
import gzip
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True, help="run folder under build/equiv")
parser.add_argument("--netlist", required=True)
parser.add_argument("--stages", required=True, help="the synthesis stages folder, as hints")
parser.add_argument("--top", required=True)
parser.add_argument("--clock", action="append", required=True)
parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE held in both designs")
parser.add_argument("--remove-port", action="append", default=[], help="an output left out of both designs")
parser.add_argument("--drop-cell", action="append", default=[],
                    help="start of the name of a physical cell (taps, fill) taken out of the netlist copy")
parser.add_argument("--reset", action="append", default=[], help="PORT=VALUE: the proof starts from this reset")
parser.add_argument("--reset-cycles", type=int, default=2, help="ticks for which the reset is held")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--budget", type=int, default=3600, help="wall-clock seconds")
parser.add_argument("rtl", nargs="+")
args = parser.parse_args()

# eqcheck refuses paths through a link, and inputs in its own working folder
work = os.path.realpath(os.path.join("build", "equiv", args.name))
inputs = os.path.join(work, "in")
shutil.rmtree(work, ignore_errors=True)
os.makedirs(inputs)

# Liberty, unpacked once into a folder of its own under build/
nldm = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
library_dir = os.path.realpath(os.path.join("build", "equiv", "lib"))
os.makedirs(library_dir, exist_ok=True)
libraries = []
for vt in ("LVT", "SLVT", "RVT"):
    for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
        found = glob.glob(os.path.join(nldm, f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
        if len(found) != 1:
            sys.exit(f"expected one {group} {vt} SS library, found {found}")
        libraries.append(found[0])
libraries.append(os.path.join(nldm, "fakeram_256x64.lib"))
plain = []
for library in libraries:
    target = os.path.join(library_dir, os.path.basename(library).removesuffix(".gz"))
    if not os.path.exists(target):
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rb") as source, open(target + ".part", "wb") as copy:
            shutil.copyfileobj(source, copy)
        os.replace(target + ".part", target)
    plain.append(target)

# reference from the RTL
reference = os.path.join(inputs, "ref.v")
command = ["gatesyn", "ref", "--top", args.top, "-o", reference,
           "--findings", os.path.join(inputs, "ref.findings")]
for library in plain:
    command += ["--lib", library]
for port in args.remove_port:
    command += ["--remove-port", port]
subprocess.run(command + args.rtl, check=True)

# A copy of the netlist in which the removed outputs become inner wires.
with open(args.netlist) as source:
    text = source.read()
for port in args.remove_port:
    header = re.compile(r"(module\s+" + re.escape(args.top) + r"\s*\()(.*?)(\);)", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"no module {args.top} in {args.netlist}")
    names = [name.strip() for name in match.group(2).split(",")]
    if port not in names:
        sys.exit(f"{args.netlist} has no port {port}")
    names.remove(port)
    text = text[:match.start(2)] + ", ".join(names) + text[match.end(2):]
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
    text, count = declaration.subn(r"\1wire\2", text, count=1)
    if count != 1:
        sys.exit(f"no output declaration of {port} in {args.netlist}")
# Taps and fill have no function and no Liberty view.
if args.drop_cell:
    masters = "|".join(re.escape(name) for name in args.drop_cell)
    instance = re.compile(r"^[ \t]*(?:" + masters + r")\w*\s+\\?\S+\s*\([^;]*\);[ \t]*\n", re.M)
    text, count = instance.subn("", text)
    print(f"eqcheck: {count} physical cells left out of the netlist copy")
netlist = os.path.join(inputs, "net.v")
with open(netlist, "w") as copy:
    copy.write(text)

shutil.copytree(args.stages, os.path.join(inputs, "stages"))

# Keys that the hints ask of the job, such as clock_gates: as_enables after gating
needed = []
hints_file = os.path.join(inputs, "stages", "hints.lec")
if os.path.isfile(hints_file):
    with open(hints_file) as hints:
        for line in hints:
            match = re.match(r"^#\s*the job needs\s+(\w+):\s*(\S+)\s*$", line)
            if match:
                needed.append(f"{match.group(1)}: {match.group(2)}")
            elif not line.startswith("#"):
                break

# X in the reference lets any value pass only where the findings ask for it
kinds = set()
with open(os.path.join(inputs, "ref.findings")) as findings:
    for line in findings:
        if line.strip():
            kinds.add(line.split()[0])
golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"
if golden_x == "dont_care":
    print("eqcheck: the reference holds x (see in/ref.findings), so golden_x is dont_care")

def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"

job = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/net.v', 'in/ref.v.boxes']",
    f"verilog_design1_top: '{args.top}'",
    f"verilog_design2_top: '{args.top}'",
    f"liberty_files: {quoted(plain)}",
    "mode: replace",
    f"golden_x: {golden_x}",
    "coarse_cells: true",
    f"clock: {quoted(args.clock)}",
    "hints: ['in/stages']",
    f"threads: {args.threads}",
    f"budget_wall_s: {args.budget}",
    "report_json: 'report.json'",
    "log_file: 'eqcheck.log'",
]
job += needed
# Two clocks: glitches and crossings are left to the crossing check of sign-off.
if len(args.clock) > 1:
    job.append("control_rule: off")
# Without a reset each power-up of the netlist must act as one of the RTL,
# so a change that only the reset hides cannot be proved.
if args.reset:
    pairs = ", ".join(f"{port}: {value}" for port, value in (item.split("=") for item in args.reset))
    job.append(f"reset: {{{pairs}}}")
    job.append(f"reset_cycles: {args.reset_cycles}")
if args.constant:
    pairs = ", ".join(f"{port}: {value}" for port, value in (item.split("=") for item in args.constant))
    job.append(f"constants: {{{pairs}}}")
with open(os.path.join(work, "job.yaml"), "w") as file:
    file.write("\n".join(job) + "\n")

result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer", 3: "netlist refused",
           4: "job, library or reference refused", 5: "could not run"}
print(f"eqcheck {args.name}: {verdict.get(result.returncode, 'exit %d' % result.returncode)}")
sys.exit(0 if result.returncode == 0 else 1)
