#!/usr/bin/env python3
"""Gather the hand-off package of the final layout and write its manifest."""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="name of the run the package belongs to")
parser.add_argument("--pnr", required=True, help="layout results (6_final.*)")
parser.add_argument("--signoff", required=True, help="the whole sign-off run of the final layout")
parser.add_argument("--views", required=True, help="results of make views")
parser.add_argument("--idle", required=True, help="results of make idle-power")
parser.add_argument("--power", required=True, help="results of make power-breakdown")
parser.add_argument("--skew", required=True, help="results of make clock-skew")
parser.add_argument("--out", required=True, help="package folder")
args = parser.parse_args()

partial = args.out.rstrip("/") + ".partial"


def fail(message):
    shutil.rmtree(partial, ignore_errors=True)
    sys.exit(f"handoff: FAIL: {message}")


MODES = ["func", "shift", "mbist"]
CORNERS = ["SS", "FF"]
CLOCKS = ["clk", "ring_clk"]
RAILS = ["VDD", "VSS"]

# Items of the integration requirements, each served by one file or more
REQUIREMENTS = [
    "GDS",
    "routed database",
    "LEF",
    "netlist",
    "netlist with parasitics",
    "SPEF",
    "Liberty",
    "SDC",
    "peak-workload timing reports",
    "peak-workload power and drop reports",
    "grid description and bump map",
    "measured idle ratio",
    "integration notes",
]

roots = {
    "pnr": args.pnr,
    "signoff": args.signoff,
    "views": args.views,
    "idle": args.idle,
    "power": args.power,
    "skew": args.skew,
    "project": ".",
}

# Deliverables
# A row gives the package path, the root and path of the source, the
# requirement items served and the target that made it. The row without a
# root is written here from sign-off's report.
deliverables = [
    ("layout/sweetpea.gds", "pnr", "6_final.gds", ["GDS"], "make gds"),
    ("layout/sweetpea.odb", "pnr", "6_final.odb", ["routed database"], "make final"),
    ("layout/sweetpea.def", "pnr", "6_final.def", ["routed database"], "make final"),
    ("layout/sweetpea.lef", "views", "sweetpea.lef", ["LEF"], "make views"),
    ("netlist/sweetpea.v", "views", "sweetpea.v", ["netlist", "netlist with parasitics"], "make views"),
    ("netlist/sweetpea_pg.v", "views", "sweetpea_pg.v", ["netlist"], "make views"),
]
for corner in CORNERS:
    name = f"sweetpea_{corner.lower()}"
    deliverables.append((f"netlist/{name}.spef", "views", f"{name}.spef",
                         ["SPEF", "netlist with parasitics"], "make views"))
for corner in CORNERS:
    name = f"sweetpea_{corner.lower()}.lib"
    deliverables.append((f"timing/{name}", "views", name, ["Liberty"], "make views"))
for mode in MODES:
    name = f"sweetpea_{mode}.sdc"
    deliverables.append((f"timing/{name}", "views", name, ["SDC"], "make views"))

deliverables.append(("timing/summary.txt", None, None, ["peak-workload timing reports"], "sign-off, extracted"))
for mode in MODES:
    for corner in CORNERS:
        for check in ["setup", "hold"]:
            deliverables.append((f"timing/reports/{mode}_{corner.lower()}_{check}.rpt", "signoff",
                                 f"timing/{mode}/{corner}/{check}.rpt",
                                 ["peak-workload timing reports"], "sign-off"))
for corner in CORNERS:
    deliverables.append((f"timing/clock_skew_{corner.lower()}.log", "skew", f"clock_skew_{corner}.log",
                         ["peak-workload timing reports"], "make clock-skew"))
deliverables.append(("signoff/report.json", "signoff", "report.json",
                     ["peak-workload timing reports", "peak-workload power and drop reports"], "sign-off"))

for suffix in ["txt", "csv"]:
    deliverables.append((f"power/breakdown.{suffix}", "power", f"breakdown.{suffix}",
                         ["peak-workload power and drop reports"], "make power-breakdown"))
deliverables.append(("power/instances.tsv", "signoff", "power/instances.tsv",
                     ["peak-workload power and drop reports"], "sign-off"))
for rail in RAILS:
    for suffix in ["log", "voltage.csv"]:
        deliverables.append((f"power/drop_{rail}.{suffix}", "signoff", f"ir/{rail}.{suffix}",
                             ["peak-workload power and drop reports"], "sign-off"))
deliverables.append(("grid/drop_map.png", "project", "doc/drop_map.png",
                     ["peak-workload power and drop reports"], "make drop-map"))

deliverables += [
    ("grid/power_grid.rst", "project", "doc/power_grid.rst", ["grid description and bump map"], "committed"),
    ("grid/bump_map.csv", "project", "doc/bump_map.csv", ["grid description and bump map"], "make bumps"),
    ("grid/bump_map.png", "project", "doc/bump_map.png", ["grid description and bump map"], "make bumps"),
    ("grid/bumps.toml", "project", "signoff/bumps.toml", ["grid description and bump map"], "make bumps"),
    ("idle/idle_power.json", "idle", "idle_power.json", ["measured idle ratio"], "make idle-power"),
    ("doc/integration.rst", "project", "doc/integration.rst", ["integration notes"], "committed"),
    ("doc/interface.rst", "project", "doc/interface.rst", ["integration notes"], "committed"),
    ("doc/specification.rst", "project", "doc/specification.rst", ["integration notes"], "committed"),
    ("test/scan_chains.tsv", "pnr", "scan_chains.tsv", ["integration notes"], "make stitch"),
]
for window in ["peak", "idle"]:
    for name in ["power.json", "highest.rpt"]:
        deliverables.append((f"idle/{window}/{name}", "idle", f"{window}/{name}",
                             ["measured idle ratio"], "make idle-power"))

unserved = [item for item in REQUIREMENTS if not any(item in row[3] for row in deliverables)]
unknown = sorted({item for row in deliverables for item in row[3]} - set(REQUIREMENTS))
if unserved or unknown:
    fail(f"requirement items unserved {unserved}, unknown {unknown}")


def source_of(row):
    return os.path.normpath(os.path.join(roots[row[1]], row[2]))


# Every source present and not empty before anything is copied
problems = []
for row in deliverables:
    if row[1] is None:
        continue
    path = source_of(row)
    if not os.path.isfile(path):
        problems.append(f"{path} is missing")
    elif os.path.getsize(path) == 0:
        problems.append(f"{path} is empty")
if problems:
    fail("; ".join(problems))

# Sign-off's run
report_path = os.path.join(args.signoff, "report.json")
try:
    with open(report_path) as file:
        report = json.load(file)
    signoff = {key: report[key] for key in ["name", "version", "verdict"]}
    checks = report["checks"]
    inputs = report["inputs"]
except (OSError, ValueError, KeyError) as error:
    fail(f"cannot read {report_path}: {error!r}")
if signoff["verdict"] != "PASS":
    fail(f"{report_path} ends in SIGNOFF {signoff['verdict']}, not PASS")

# The views, power and idle reports must not be older than the layout they
# describe. A stale build/views would hand over the timing of another tree.
final_time = os.path.getmtime(os.path.join(args.pnr, "6_final.odb"))
stale = sorted({source_of(row) for row in deliverables
                if row[1] in ("views", "idle", "skew") and os.path.getmtime(source_of(row)) < final_time})
if stale:
    fail(f"older than {os.path.join(args.pnr, '6_final.odb')}: {', '.join(stale)}")
report_time = os.path.getmtime(report_path)
stale = [source_of(row) for row in deliverables
         if row[1] == "power" and os.path.getmtime(source_of(row)) < report_time]
if stale:
    fail(f"older than {report_path}: {', '.join(stale)}")


# Timing summary
def item(check, name):
    for entry in checks.get(check, {}).get("items", []):
        if entry["name"] == name:
            return entry
    fail(f"{report_path} has no item {check}/{name}")


slack_pattern = re.compile(r"^(-?[0-9.]+(?:e[-+]?[0-9]+)?) ns \(at least [^)]*\), (.+)$")
skew_pattern = re.compile(r"^(-?[0-9.]+(?:e[-+]?[0-9]+)?) ns \(at most ([^)]*)\), ")
lines = [
    f"Timing of the final layout of run {args.run}, from the whole sign-off of {signoff['name']} "
    f"(sign-off {signoff['version']}, SIGNOFF {signoff['verdict']})",
    "",
    "Worst slack by mode and corner (ns). The paths behind them are in reports/.",
    "",
    f"{'mode':<6} {'corner':<6} {'check':<13} {'slack':>10}  {'status':<6} path",
]
kinds = ["setup", "hold", "recovery", "output_setup", "output_hold", "pulse_width", "min_period"]
for mode in MODES:
    for corner in CORNERS:
        for kind in kinds:
            entry = item("slack", f"{kind}/{mode}/{corner}")
            match = slack_pattern.match(entry["text"])
            if not match:
                fail(f"cannot read slack/{kind}/{mode}/{corner}: {entry['text']!r}")
            lines.append(f"{mode:<6} {corner:<6} {kind:<13} {float(match.group(1)):>10.4f}  "
                         f"{entry['status']:<6} {match.group(2)}")

lines += [
    "",
    "Clock skew by mode and corner (ps): spread of the propagated arrival over",
    "every sink of the clock, and the spread over the port registers against",
    "its limit. The clock-skew logs give the core clock at SS and FF with the",
    "derates, which the specification's 80 ps limit applies to.",
    "",
    f"{'mode':<6} {'corner':<6} {'clock':<9} {'sinks':>6} {'earliest':>9} {'latest':>9} {'skew':>7} "
    f"{'port skew':>10} {'limit':>7}",
]
for mode in MODES:
    for corner in CORNERS:
        table = os.path.join(args.signoff, "timing", mode, corner, "sta.tsv")
        arrivals = {clock: [] for clock in CLOCKS}
        try:
            with open(table) as file:
                for number, text in enumerate(file, start=1):
                    if not text.startswith("sink\t"):
                        continue
                    fields = text.rstrip("\n").split("\t")
                    if len(fields) != 4 or fields[1] not in arrivals:
                        fail(f"{table} line {number} is not a sink of {' or '.join(CLOCKS)}: {text.strip()!r}")
                    try:
                        arrivals[fields[1]].append(float(fields[3]))
                    except ValueError:
                        fail(f"{table} line {number} has no arrival: {text.strip()!r}")
        except OSError as error:
            fail(f"cannot read {table}: {error!r}")
        for clock in CLOCKS:
            times = arrivals[clock]
            if not times:
                fail(f"{table} lists no sink of {clock}")
            entry = item("clocks", f"port_skew/{mode}/{corner}/{clock}")
            match = skew_pattern.match(entry["text"])
            if not match:
                fail(f"cannot read clocks/port_skew/{mode}/{corner}/{clock}: {entry['text']!r}")
            lines.append(f"{mode:<6} {corner:<6} {clock:<9} {len(times):>6} {1e3 * min(times):>9.1f} "
                         f"{1e3 * max(times):>9.1f} {1e3 * (max(times) - min(times)):>7.1f} "
                         f"{1e3 * float(match.group(1)):>10.1f} {1e3 * float(match.group(2)):>7.1f}")
summary_text = "\n".join(lines) + "\n"

# Idle figures for the manifest
idle_path = os.path.join(args.idle, "idle_power.json")
try:
    with open(idle_path) as file:
        idle = json.load(file)
    idle_figures = {
        "ratio_pct": float(idle["ratio_pct"]),
        "limit_pct": float(idle["limit_pct"]),
        "peak_mw": float(idle["peak"]["total"]),
        "idle_mw": float(idle["idle"]["total"]),
        "peak_window_ns": [float(value) for value in idle["windows_ns"]["peak"]],
        "idle_window_ns": [float(value) for value in idle["windows_ns"]["idle"]],
    }
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"cannot read the ratio and windows of {idle_path}: {error!r}")

# Commit
try:
    commit = subprocess.run(["git", "rev-parse", "HEAD"], check=True, capture_output=True,
                            text=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], check=True, capture_output=True,
                             text=True).stdout.strip()
except (OSError, subprocess.CalledProcessError) as error:
    fail(f"cannot read the commit: {error!r}")
dirty = bool(changes)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        while block := file.read(1 << 22):
            digest.update(block)
    return digest.hexdigest()


# The layout handed over must be the one sign-off judged
for name in ["6_final.def", "6_final.gds"]:
    judged = [value for key, value in inputs.items() if os.path.basename(key) == name]
    if len(judged) != 1:
        fail(f"{report_path} lists {len(judged)} inputs named {name}")
    path = os.path.join(args.pnr, name)
    if judged[0] != sha256(path):
        fail(f"{path} differs from the {name} that the sign-off in {args.signoff} judged")

# Copy and hash
# The package is built beside the old one and takes its place only when
# complete, so that a failed run never leaves a partial package.
shutil.rmtree(partial, ignore_errors=True)
files = []
for row in deliverables:
    target = os.path.join(partial, row[0])
    os.makedirs(os.path.dirname(target), exist_ok=True)
    digest = hashlib.sha256()
    if row[1] is None:
        data = summary_text.encode()
        digest.update(data)
        with open(target, "wb") as file:
            file.write(data)
        source = f"{report_path}, timing/*/*/sta.tsv"
    else:
        source = source_of(row)
        with open(source, "rb") as reader, open(target, "wb") as writer:
            while block := reader.read(1 << 22):
                digest.update(block)
                writer.write(block)
        if os.path.getsize(target) != os.path.getsize(source):
            fail(f"{target} is not a whole copy of {source}")
    size = os.path.getsize(target)
    if size == 0:
        fail(f"{target} is empty")
    files.append({"path": row[0], "bytes": size, "sha256": digest.hexdigest(),
                  "serves": row[3], "made_by": row[4], "source": source})

# Manifest
notes = [
    "The kit has one extraction model, so the SS and FF SPEF are alike. Each "
    "corner's session extracts afresh, and the two differ in the order of a few "
    "nodes and in the last digits of a few hundred values.",
    "The SRAMs are the kit's abstract fakeram_256x64. The GDS has no drawn "
    "layout for them, and their timing view is typical only, so the Liberty "
    "figures and the timing of paths through them are estimates.",
    "sweetpea.v leaves out the taps, fillers and decaps, and sweetpea_pg.v "
    "holds them with the supply pins.",
    "Power and drop are at the peak window of the workload run at SS in the "
    "functional mode. The idle ratio counts standard cells only.",
]
manifest = {
    "design": "sweetpea",
    "run": args.run,
    "commit": commit,
    "dirty": dirty,
    "signoff": signoff,
    "idle": idle_figures,
    "notes": notes,
    "files": files,
}
with open(os.path.join(partial, "manifest.json"), "w") as file:
    json.dump(manifest, file, indent=2)
    file.write("\n")

width = max(len(entry["path"]) for entry in files)
text = [
    "Sweetpea-SCE hand-off package",
    "",
    f"run       {args.run}",
    f"commit    {commit}{' (dirty)' if dirty else ''}",
    f"sign-off  configuration {signoff['name']}, version {signoff['version']}, SIGNOFF {signoff['verdict']}",
    f"idle      {idle_figures['ratio_pct']:.2f}% of peak standard-cell power "
    f"(limit {idle_figures['limit_pct']:.0f}%), peak window {idle_figures['peak_window_ns'][0]:.1f} "
    f"to {idle_figures['peak_window_ns'][1]:.1f} ns, idle window {idle_figures['idle_window_ns'][0]:.1f} "
    f"to {idle_figures['idle_window_ns'][1]:.1f} ns",
    "",
    "Notes",
    "",
]
text += [f"- {note}" for note in notes]
text += ["", "Files", "", f"{'path':<{width}} {'bytes':>11}  {'sha256':<64}  made by; serves"]
for entry in files:
    text.append(f"{entry['path']:<{width}} {entry['bytes']:>11}  {entry['sha256']}  "
                f"{entry['made_by']}; {', '.join(entry['serves'])}")
with open(os.path.join(partial, "MANIFEST.txt"), "w") as file:
    file.write("\n".join(text) + "\n")

shutil.rmtree(args.out, ignore_errors=True)
os.rename(partial, args.out)
total = sum(entry["bytes"] for entry in files)
print(f"handoff: {len(files)} files, {total / 1e6:.1f} MB in {args.out}, run {args.run}, "
      f"commit {commit[:12]}{' (dirty)' if dirty else ''}")
