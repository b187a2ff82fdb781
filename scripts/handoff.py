#!/usr/bin/env python3
"""Gather the hand-off package of the final layout and write its manifest."""

import argparse
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import textwrap

import scan_chains

# Targets that made each release's files. The ECO and the spare cells run
# release 1.1's own checks with their own variables.
RELEASES = {
    "1.1": {"final": "make final", "gds": "make gds", "views": "make views", "chains": "make cts",
            "checks": ""},
    "1.2": {"final": "make eco-final", "gds": "make eco-gds", "views": "make eco-views", "chains": "make eco-final",
            "checks": " with ECO_CHECK_VARS"},
    "1.3": {"final": "make spares-final", "gds": "make spares-gds", "views": "make spares-views",
            "chains": "make spares-final", "checks": " with SPARE_CHECK_VARS"},
    "1.4": {"final": "make metal-final", "gds": "make metal-gds", "views": "make metal-views",
            "chains": "make metal-final", "checks": " with METAL_CHECK_VARS"},
    "1.6": {"final": "make base-spares", "gds": "make base-gds", "views": "make base-views",
            "chains": "make base-spares", "checks": " with BASE_CHECK_VARS"},
    "1.6-fast": {"final": "make fast-spares", "gds": "make fast-gds", "views": "make fast-views",
            "chains": "make fast-spares", "checks": " with FAST_CHECK_VARS"},
}

parser = argparse.ArgumentParser()
parser.add_argument("--release", required=True, choices=sorted(RELEASES),
                    help="the release, which selects the targets named as makers in the manifest")
parser.add_argument("--run", required=True, help="name of the run the package belongs to")
parser.add_argument("--pnr", required=True, help="layout results (6_final.*)")
parser.add_argument("--signoff", required=True, help="the whole sign-off run of the final layout")
parser.add_argument("--views", required=True, help="results of make views")
parser.add_argument("--idle", required=True, help="results of make idle-power")
parser.add_argument("--idle-base-clock", default=None,
                    help="results of make idle-power-base-clock, the fast grade's idle power at 943 ps")
parser.add_argument("--power", required=True, help="results of make power-breakdown")
parser.add_argument("--skew", required=True, help="results of make clock-skew")
parser.add_argument("--drop", required=True, help="drop_map.png and drop_map.json of make drop-map on the sign-off run")
parser.add_argument("--stamps", default="build/stamps", help="the build's stage stamps")
parser.add_argument("--synth", default="build/synth/sweetpea.v",
                    help="the synthesized netlist of the layout, as sign-off's inputs name it")
parser.add_argument("--chains", help="chain table of the layout (default PNR/scan_chains_cts.tsv)")
parser.add_argument("--bump-map", default="doc/bump_map.csv", help="bump map to check and hand over")
parser.add_argument("--feed-points", default="signoff/bumps.toml", help="feed points to check and hand over")
parser.add_argument("--out", required=True, help="package folder")
args = parser.parse_args()

partial = args.out.rstrip("/") + ".partial"
chain_path = args.chains or os.path.join(args.pnr, "scan_chains_cts.tsv")
made = RELEASES[args.release]


def check_target(name):
    return f"make {name}{made['checks']}"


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
    "idle-943": args.idle_base_clock,
    "power": args.power,
    "skew": args.skew,
    "drop": args.drop,
    "chains": os.path.dirname(chain_path) or ".",
    "project": ".",
}

# Deliverables
# A row gives the package path, the root and path of the source, the
# requirement items served and the target that made it. The rows without a
# root are written here from sign-off's report.
deliverables = [
    ("layout/sweetpea.gds", "pnr", "6_final.gds", ["GDS"], made["gds"]),
    ("layout/sweetpea.odb", "pnr", "6_final.odb", ["routed database"], made["final"]),
    ("layout/sweetpea.def", "pnr", "6_final.def", ["routed database"], made["final"]),
    ("layout/sweetpea.lef", "views", "sweetpea.lef", ["LEF"], made["views"]),
    ("netlist/sweetpea.v", "views", "sweetpea.v", ["netlist", "netlist with parasitics"], made["views"]),
    ("netlist/sweetpea_pg.v", "views", "sweetpea_pg.v", ["netlist"], made["views"]),
]
for corner in CORNERS:
    name = f"sweetpea_{corner.lower()}"
    deliverables.append((f"netlist/{name}.spef", "views", f"{name}.spef",
                         ["SPEF", "netlist with parasitics"], made["views"]))
for corner in CORNERS:
    name = f"sweetpea_{corner.lower()}.lib"
    deliverables.append((f"timing/{name}", "views", name, ["Liberty"], made["views"]))
for mode in MODES:
    name = f"sweetpea_{mode}.sdc"
    deliverables.append((f"timing/{name}", "views", name, ["SDC"], made["views"]))

deliverables.append(("timing/summary.txt", None, None, ["peak-workload timing reports"], "sign-off, extracted"))
for mode in MODES:
    for corner in CORNERS:
        for check in ["setup", "hold"]:
            deliverables.append((f"timing/reports/{mode}_{corner.lower()}_{check}.rpt", "signoff",
                                 f"timing/{mode}/{corner}/{check}.rpt",
                                 ["peak-workload timing reports"], "sign-off"))
for corner in CORNERS:
    deliverables.append((f"timing/clock_skew_{corner.lower()}.log", "skew", f"clock_skew_{corner}.log",
                         ["peak-workload timing reports"], check_target("clock-skew")))
deliverables.append(("signoff/report.json", "signoff", "report.json",
                     ["peak-workload timing reports", "peak-workload power and drop reports"], "sign-off"))

for suffix in ["txt", "csv"]:
    deliverables.append((f"power/breakdown.{suffix}", "power", f"breakdown.{suffix}",
                         ["peak-workload power and drop reports"], check_target("power-breakdown")))
deliverables.append(("power/instances.tsv", "signoff", "power/instances.tsv",
                     ["peak-workload power and drop reports"], "sign-off"))
for rail in RAILS:
    for suffix in ["log", "voltage.csv"]:
        deliverables.append((f"power/drop_{rail}.{suffix}", "signoff", f"ir/{rail}.{suffix}",
                             ["peak-workload power and drop reports"], "sign-off"))
deliverables.append(("grid/drop_map.png", "drop", "drop_map.png", ["peak-workload power and drop reports"],
                     f"make drop-map DROP_SIGNOFF={args.signoff}"))
deliverables.append(("grid/measured_drop.txt", None, None,
                     ["peak-workload power and drop reports", "grid description and bump map"], "sign-off, extracted"))

deliverables += [
    ("grid/power_grid.rst", "project", "doc/power_grid.rst", ["grid description and bump map"], "committed"),
    ("grid/bump_map.csv", "project", args.bump_map, ["grid description and bump map"], "make bumps"),
    ("grid/bump_map.png", "project", "doc/bump_map.png", ["grid description and bump map"], "make bumps"),
    ("grid/bumps.toml", "project", args.feed_points, ["grid description and bump map"], "make bumps"),
    ("idle/idle_power.json", "idle", "idle_power.json", ["measured idle ratio"], check_target("idle-power")),
    ("doc/integration.rst", "project", "doc/integration.rst", ["integration notes"], "committed"),
    ("doc/interface.rst", "project", "doc/interface.rst", ["integration notes"], "committed"),
    ("doc/specification.rst", "project", "doc/specification.rst", ["integration notes"], "committed"),
    ("test/scan_chains.tsv", "chains", os.path.basename(chain_path), ["integration notes"],
     made["chains"] if os.path.normpath(chain_path) == os.path.join(os.path.normpath(args.pnr), "scan_chains_cts.tsv")
     else "given with --chains"),
]
if args.release in ("1.3", "1.6", "1.6-fast"):
    deliverables.append(("spares/spare_table.tsv", "pnr", "spare_table.tsv", ["integration notes"], made["final"]))
if args.release == "1.6-fast":
    if not args.idle_base_clock:
        fail(f"release {args.release} needs --idle-base-clock")
    deliverables.append(("idle/base_clock/idle_power.json", "idle-943", "idle_power.json", ["measured idle ratio"],
                         check_target("idle-power-base-clock")))
if args.release == "1.4":
    deliverables.append(("metal/metal_edits.tsv", "pnr", "metal_edits.tsv", ["integration notes"], "make metal-map"))
    deliverables.append(("metal/gds_layers.json", "pnr", "gds_layers.json", ["integration notes"],
                         check_target("metal-gds-layers")))
for window in ["peak", "idle"]:
    for name in ["power.json", "highest.rpt"]:
        deliverables.append((f"idle/{window}/{name}", "idle", f"{window}/{name}",
                             ["measured idle ratio"], check_target("idle-power")))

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
                if row[1] in ("views", "idle", "idle-943", "skew") and os.path.getmtime(source_of(row)) < final_time})
if stale:
    fail(f"older than {os.path.join(args.pnr, '6_final.odb')}: {', '.join(stale)}")
report_time = os.path.getmtime(report_path)
stale = [source_of(row) for row in deliverables
         if row[1] == "power" and os.path.getmtime(source_of(row)) < report_time]
if stale:
    fail(f"older than {report_path}: {', '.join(stale)}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        while block := file.read(1 << 22):
            digest.update(block)
    return digest.hexdigest()


hashes = {}


def hash_of(path):
    key = os.path.realpath(path)
    if key not in hashes:
        hashes[key] = sha256(path)
    return hashes[key]


# The layout handed over must be the one sign-off judged
judged = {}
# An ECO's sign-off also reads the layout that it started from, so where
# two inputs share the name, the one in the layout folder is taken.
for name in ["6_final.def", "6_final.gds"]:
    path = os.path.join(args.pnr, name)
    found = {key: value for key, value in inputs.items() if os.path.basename(key) == name}
    if len(found) > 1:
        found = {key: value for key, value in found.items() if os.path.normpath(key) == os.path.normpath(path)}
    if len(found) != 1:
        fail(f"{report_path} lists {len(found)} inputs named {name} that could be {path}")
    found = list(found.values())
    if found[0] != hash_of(path):
        fail(f"{path} differs from the {name} that the sign-off in {args.signoff} judged")
    judged[name] = found[0]

# Every other file is tied to the judged layout by content. The tie of each
# file is written into the manifest beside its hash.
ties = {
    "layout/sweetpea.def": f"sha256 equals the DEF in {report_path}",
    "layout/sweetpea.gds": f"sha256 equals the GDS in {report_path}",
    "signoff/report.json": "sign-off's report, whose input hashes are those of the DEF and GDS",
}

def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def lines_of(path):
    try:
        with open(path, errors="replace") as file:
            return file.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def same_file(first, second):
    try:
        return os.path.samefile(first, second)
    except OSError:
        return False


# Judged DEF: components, pins and the connections of every signal net
def_path = os.path.join(args.pnr, "6_final.def")
units = None
die = None
components = {}
component_places = {}
pins = {}
nets = {}
wired = set()
with open(def_path) as file:
    section = None
    statement = ""
    net = None
    for line in file:
        if section is None:
            if match := re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line):
                units = int(match.group(1))
            elif match := re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line):
                die = tuple(int(value) for value in match.groups())
            elif match := re.match(r"^(COMPONENTS|PINS|NETS) \d+ ;", line):
                section = match.group(1)
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "NETS":
            if line.startswith("    - "):
                net = None
                statement = line
            elif net is None:
                statement += line
            elif "ROUTED" in line or "FIXED" in line or "COVER" in line:
                wired.add(net)
                continue
            else:
                continue
            head = re.split(r"\s\+\s|;", statement)
            if len(head) == 1:
                continue
            net = plain(statement.split()[1])
            nets[net] = {("PIN", plain(pin)) if inst == "PIN" else (plain(inst), pin)
                         for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])}
            if re.search(r"\+\s+(ROUTED|FIXED|COVER)\b", statement):
                wired.add(net)
            continue
        statement += " " + line.strip()
        if not statement.endswith(";"):
            continue
        words = statement.split()
        text = statement
        statement = ""
        if len(words) < 3 or words[0] != "-":
            fail(f"{def_path}: cannot read {' '.join(words[:4])!r} in {section}")
        if section == "COMPONENTS":
            components[plain(words[1])] = words[2]
            if place := re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", text):
                component_places[plain(words[1])] = (int(place.group(1)), int(place.group(2)))
            continue
        name = plain(words[1])
        direction = re.search(r"\+ DIRECTION (\S+)", text)
        use = re.search(r"\+ USE (\S+)", text)
        shapes = set()
        for port in re.split(r"\+ PORT\b", text)[1:] or [text]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                fail(f"{def_path}: pin {name} is not placed")
            if place.group(3) != "N":
                fail(f"{def_path}: pin {name} is turned {place.group(3)}, which this check does not read")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, left, bottom, right, top in re.findall(
                    r"\+ LAYER (\S+)[^(]*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.add((layer, x + int(left), y + int(bottom), x + int(right), y + int(top)))
        pins[name] = {"direction": direction.group(1) if direction else "",
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
if not (units and die and components and pins and nets):
    fail(f"{def_path}: no units, die area, components, pins or nets")
signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
print(f"handoff: {def_path}: {len(components)} components, {len(pins)} pins, {len(nets)} nets")


def differences(what, ours, theirs):
    extra = sorted(set(ours) - set(theirs))
    missing = sorted(set(theirs) - set(ours))
    changed = sorted(name for name in set(ours) & set(theirs) if ours[name] != theirs[name])
    parts = []
    for label, names in [("not in the judged DEF", extra), ("missing", missing), ("changed", changed)]:
        if names:
            parts.append(f"{len(names)} {label} (first {names[0]})")
    if parts:
        fail(f"{what} differs from the judged layout: {', '.join(parts)}")


def verilog_instances(path):
    instances = {}
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    with open(path) as file:
        for line in file:
            match = re.match(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match and match.group(1) not in keywords:
                name = plain(match.group(2)[1:] if match.group(2).startswith("\\") else match.group(2))
                if name in instances:
                    fail(f"{path}: instance {name} is declared twice")
                instances[name] = match.group(1)
    return instances


# Parasitics: every net's connections and every instance's master as in the DEF
spef_ties = {}


def check_spef(path):
    digest = hash_of(path)
    if digest in spef_ties:
        return spef_ties[digest]
    names = {}
    connections = {}
    masters = {}
    design = None
    current = None
    in_connections = False
    in_map = False
    with open(path) as file:
        for line in file:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map and re.match(r"^\*[A-Z]", line):
                in_map = False
            if current is not None and not in_connections:
                if line.startswith("*D_NET"):
                    pass
                elif line.startswith("*CONN"):
                    in_connections = True
                    continue
                else:
                    continue
            if line.startswith("*D_NET"):
                words = line.split()
                net = plain(names.get(words[1], words[1]))
                if net in connections:
                    fail(f"{path}: net {net} appears twice")
                current = connections[net] = set()
                in_connections = False
            elif in_connections:
                words = line.split()
                if not words or words[0] not in ("*I", "*P"):
                    in_connections = False
                    continue
                if words[0] == "*P":
                    current.add(("PIN", plain(names.get(words[1], words[1]))))
                    continue
                instance, _, pin = words[1].rpartition(":")
                instance = plain(names.get(instance, instance))
                current.add((instance, pin))
                if "*D" in words:
                    masters[instance] = words[words.index("*D") + 1]
            elif in_map and (match := re.match(r"^(\*\d+)\s+(\S+)\s*$", line)):
                names[match.group(1)] = match.group(2)
            elif match := re.match(r'^\*DESIGN\s+"?([^"\s]+)"?', line):
                design = match.group(1)
    if design != "sweetpea" or not connections:
        fail(f"{path}: design {design}, {len(connections)} nets")
    # Nets without wires may be left out, such as an unused input's.
    strays = sorted(set(connections) - set(nets))
    unextracted = sorted(wired - set(connections))
    if strays or unextracted:
        fail(f"{path}: {len(strays)} nets not in the judged DEF, {len(unextracted)} of its wired nets missing "
             f"(first {(strays + unextracted)[0]})")
    bad = [net for net, pins_of_net in connections.items() if pins_of_net != nets.get(net)]
    if bad:
        fail(f"{path}: {len(bad)} nets connect other pins than in the judged DEF (first {bad[0]})")
    differences(f"{path}: masters", masters, {name: components.get(name) for name in masters})
    spef_ties[digest] = (f"its {len(connections)} nets connect the same pins, and its instances have the "
                         "same masters, as in the judged DEF")
    return spef_ties[digest]


# Logs of the router's sessions: files read, files written with their hash
def session(path):
    record = {"read": [], "wrote": {}, "views": {}, "hashes": {}}
    for line in lines_of(path):
        if match := re.match(r"^read (\S+) generated-by", line):
            record["read"].append(match.group(1))
        elif match := re.match(r"^wrote (\S+) sha256=([0-9a-f]{64})", line):
            record["wrote"][os.path.basename(match.group(1))] = match.group(2)
        elif match := re.match(r"^views: (\S+)\s+(\d+) bytes(?: sha256 ([0-9a-f]{64}))?$", line):
            record["views"][match.group(1)] = (int(match.group(2)), match.group(3))
        elif match := re.match(r"^(?:views|clock_skew): (database|parasitics) (?:\S+ )?sha256 ([0-9a-f]{64})$", line):
            record["hashes"][match.group(1)] = match.group(2)
    return record


odb_path = os.path.join(args.pnr, "6_final.odb")
odb_hash = hash_of(odb_path)
database_logs = []


# Every session that read the database must record its hash. The final stage
# records none for the database it saves, so these are its only record.
def check_database(log_path, record):
    recorded = record["hashes"].get("database")
    if recorded is None:
        fail(f"{log_path} records no hash of the database it read")
    if recorded != odb_hash:
        fail(f"{log_path} read a database whose hash differs from {odb_path}")
    database_logs.append(log_path)


# Final stage: its log holds the hash of the DEF it wrote and of the netlist
final_log = session(os.path.join(args.pnr, "6_final.log"))
if final_log["wrote"].get("6_final.def") != judged["6_final.def"]:
    fail(f"{os.path.join(args.pnr, '6_final.log')} records no write of the judged DEF")
final_netlist_hash = final_log["wrote"].get("6_final.v")
if not final_netlist_hash:
    fail(f"{os.path.join(args.pnr, '6_final.log')} records no hash of 6_final.v")

# Views: both sessions read the packaged database, and the slow one wrote the
# netlists whose hashes its log records
views_logs = {}
for corner in CORNERS:
    log_path = os.path.join(args.views, f"views_{corner}.log")
    record = views_logs[corner] = session(log_path)
    databases = [path for path in record["read"] if path.endswith(".odb")]
    if len(databases) != 1 or not same_file(databases[0], odb_path):
        fail(f"{log_path} read {databases or 'no database'}, not {odb_path}")
    check_database(log_path, record)
    for name, (size, digest) in record["views"].items():
        path = os.path.join(args.views, name)
        if not os.path.isfile(path) or os.path.getsize(path) != size or (digest and digest != hash_of(path)):
            fail(f"{path} is not the {name} of {size} bytes that {log_path} wrote")
for row in deliverables:
    if row[1] == "views" and row[2] not in views_logs["SS"]["views"] and row[2] not in views_logs["FF"]["views"]:
        fail(f"no views log lists {row[2]}")
for name in ["sweetpea.v", "sweetpea_pg.v"]:
    path = os.path.join(args.views, name)
    if views_logs["SS"]["wrote"].get(name) != hash_of(path):
        fail(f"{path} is not the {name} whose hash {os.path.join(args.views, 'views_SS.log')} records")

pg_instances = verilog_instances(os.path.join(args.views, "sweetpea_pg.v"))
differences(os.path.join(args.views, "sweetpea_pg.v"), pg_instances, components)
ties["netlist/sweetpea_pg.v"] = (f"sha256 recorded by views_SS.log, and its {len(pg_instances)} instances "
                                 "with their masters are the judged DEF's")
logic_instances = verilog_instances(os.path.join(args.views, "sweetpea.v"))
differences(os.path.join(args.views, "sweetpea.v"), logic_instances,
            {name: master for name, master in components.items() if not physical.match(master)})
ties["netlist/sweetpea.v"] = (f"sha256 recorded by views_SS.log, and its {len(logic_instances)} instances "
                              "with their masters are the judged DEF's, taps and fill aside")

# LEF: outline and every pin's shapes
lef_path = os.path.join(args.views, "sweetpea.lef")
lef_pins = {}
size = None
pin = None
layer = None
for line in lines_of(lef_path):
    words = line.split()
    if not words:
        continue
    if words[0] == "SIZE" and len(words) >= 4:
        size = (round(float(words[1]) * units), round(float(words[3]) * units))
    elif words[0] == "PIN" and len(words) == 2:
        pin = plain(words[1])
        lef_pins[pin] = set()
    elif pin and words[0] == "END" and len(words) == 2 and plain(words[1]) == pin:
        pin = None
    elif pin and words[0] == "LAYER":
        layer = words[1]
    elif pin and words[0] == "RECT":
        left, bottom, right, top = (round(float(value) * units) for value in words[1:5])
        lef_pins[pin].add((layer, left, bottom, right, top))
if size != (die[2] - die[0], die[3] - die[1]):
    fail(f"{lef_path}: SIZE {size} is not the judged DEF's die {die}")
differences(f"{lef_path}: pin shapes", lef_pins, {name: pin["shapes"] for name, pin in pins.items()})
ties["layout/sweetpea.lef"] = (f"written by views_SS.log's session; its size and the shapes of its "
                               f"{len(lef_pins)} pins are the judged DEF's")

# Liberty: the block's pins and their directions
for corner in CORNERS:
    lib_path = os.path.join(args.views, f"sweetpea_{corner.lower()}.lib")
    lib_pins = {}
    pending = None
    cell = None
    for line in lines_of(lib_path):
        if match := re.match(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line):
            cell = match.group(1)
        elif match := re.match(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line):
            pending = plain(match.group(1))
        elif pending and (match := re.match(r"^\s*direction\s*:\s*(\w+)\s*;", line)):
            lib_pins[pending] = match.group(1).upper()
            pending = None
    if cell != "sweetpea":
        fail(f"{lib_path}: cell {cell}, not sweetpea")
    differences(f"{lib_path}: pins", lib_pins, {name: pin["direction"] for name, pin in signal_pins.items()})
    ties[f"timing/sweetpea_{corner.lower()}.lib"] = (
        f"stand-in: written by views_{corner}.log's session, which read the packaged database; its "
        f"{len(lib_pins)} pins and directions are the judged DEF's")

# SDC: every object named exists in the judged layout
for mode in MODES:
    sdc_path = os.path.join(args.views, f"sweetpea_{mode}.sdc")
    named = 0
    for kind, text in re.findall(r"get_(pins|ports|cells|nets)\s+\{([^}]*)\}", "\n".join(lines_of(sdc_path))):
        for name in text.split():
            named += 1
            known = {"pins": lambda: name.rpartition("/")[0] in components, "ports": lambda: name in signal_pins,
                     "cells": lambda: name in components, "nets": lambda: name in nets}[kind]()
            if not known:
                fail(f"{sdc_path}: {kind[:-1]} {name} is not in the judged layout")
    ties[f"timing/sweetpea_{mode}.sdc"] = (f"stand-in: written by views_SS.log's session; each of its {named} "
                                           "references to pins and ports names an object of the judged DEF")

# SPEF of both corners
for corner in CORNERS:
    ties[f"netlist/sweetpea_{corner.lower()}.spef"] = (f"written by views_{corner}.log's session; "
                                                       + check_spef(os.path.join(args.views,
                                                                                 f"sweetpea_{corner.lower()}.spef")))

# Scan chains: the table against the chains traced in the packaged netlist
chained = [plain(line.split("\t")[3]) for line in lines_of(chain_path)
           if line.strip() and not line.startswith("#")]
strays = [name for name in chained if name not in components]
if not chained or strays or len(set(chained)) != len(chained):
    fail(f"{chain_path}: {len(chained)} positions, {len(strays)} not in the judged DEF, "
         f"{len(chained) - len(set(chained))} repeated")
logic_path = os.path.join(args.views, "sweetpea.v")
try:
    logic_netlist = scan_chains.Netlist(logic_path)
    traced, chain_problems = scan_chains.trace(logic_netlist)
    chain_lines, chains_agree = scan_chains.compare(logic_netlist, scan_chains.read_table(chain_path), traced,
                                                    chain_problems)
except scan_chains.ChainError as error:
    fail(f"cannot trace the scan chains: {error}")
if not chains_agree:
    fail(f"{chain_path} differs from the chains traced in {logic_path}: "
         f"{next(line for line in chain_lines if 'FAIL' in line).strip()}")
ties["test/scan_chains.tsv"] = (f"its {len(chained)} positions are the chains traced in netlist/sweetpea.v, with "
                                "their order, clocks and polarity, and every flop is an instance of the judged DEF")

# The spare table names the judged DEF's spare and tie cells at their places
if args.release in ("1.3", "1.6", "1.6-fast"):
    table_path = os.path.join(args.pnr, "spare_table.tsv")
    rows = 0
    for line in lines_of(table_path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 8:
            fail(f"{table_path}: cannot read {line.strip()!r}")
        cell, master, x, y = fields[2], fields[3], fields[4], fields[5]
        place = component_places.get(cell)
        if components.get(cell) != master or place is None or \
                (round(float(x) * units), round(float(y) * units)) != place:
            fail(f"{table_path}: {cell} ({master} at {x}, {y}) is not so in the judged DEF")
        rows += 1
    if not rows:
        fail(f"{table_path} lists no cell")
    ties["spares/spare_table.tsv"] = (f"its {rows} spare and tie cells are instances of the judged DEF with "
                                      "their masters and places")

# The edit table's pins are on their new nets in the judged DEF, and the
# mask list compares release 1.3's GDS with the packaged one
if args.release == "1.4":
    table_path = os.path.join(args.pnr, "metal_edits.tsv")
    rows = 0
    for line in lines_of(table_path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 7:
            fail(f"{table_path}: cannot read {line.strip()!r}")
        edit, kind, cell, master, pin, old, new = fields
        if components.get(cell) != master:
            fail(f"{table_path}: {cell} ({master}) is not so in the judged DEF")
        if new != "-" and (cell, pin) not in nets.get(new, set()):
            fail(f"{table_path}: {cell}/{pin} is not on {new} in the judged DEF")
        rows += 1
    if not rows:
        fail(f"{table_path} lists no pin")
    ties["metal/metal_edits.tsv"] = (f"its {rows} pins are on their new nets in the judged DEF, on instances with "
                                     "their masters")
    layers_path = os.path.join(args.pnr, "gds_layers.json")
    layers = json.load(open(layers_path))
    gds_path = os.path.join(args.pnr, "6_final.gds")
    if layers.get("result") != "PASS" or layers.get("after_sha256") != sha256(gds_path):
        fail(f"{layers_path} is no passing comparison of {gds_path} as packaged")
    ties["metal/gds_layers.json"] = (f"compares release 1.3's GDS with layout/sweetpea.gds (the same sha256): "
                                     f"{len(layers['layers'])} layers changed, "
                                     f"{', '.join(row['layer'] for row in layers['layers'])}")

# Sign-off's timing reports name the layout's instances and masters
for row in deliverables:
    if row[1] == "signoff" and row[2].endswith(".rpt"):
        path = source_of(row)
        seen = 0
        for line in lines_of(path):
            if match := re.search(r"[\^v] (\S+)/(\S+) \((\S+)\)\s*$", line):
                instance = plain(match.group(1))
                if components.get(instance) != match.group(3):
                    fail(f"{path}: {instance} ({match.group(3)}) is not so in the judged DEF")
                seen += 1
        if not seen:
            fail(f"{path} names no cell")
        ties[row[0]] = f"from {report_path}'s run; its {seen} cell pins are the judged DEF's instances and masters"

# Sign-off's instance power names every instance with its master
instances_path = os.path.join(args.signoff, "power", "instances.tsv")
listed = {}
for line in lines_of(instances_path)[1:]:
    fields = line.split("\t")
    if len(fields) != 6:
        fail(f"{instances_path}: cannot read {line!r}")
    listed[plain(fields[0])] = fields[1]
differences(instances_path, listed, components)
ties["power/instances.tsv"] = f"from {report_path}'s run; its {len(listed)} rows are the judged DEF's instances"

# Drop reports: pin voltages of the layout's instances, total power of the report
for rail in RAILS:
    voltage_path = os.path.join(args.signoff, "ir", f"{rail}.voltage.csv")
    rows = lines_of(voltage_path)
    named = {plain(line.split(",", 1)[0]) for line in rows[1:] if line}
    differences(voltage_path, {name: 1 for name in named}, {name: 1 for name in components})
    ties[f"power/drop_{rail}.voltage.csv"] = (f"from {report_path}'s run; it gives a pin voltage for every "
                                              "instance of the judged DEF")
    drop_path = os.path.join(args.signoff, "ir", f"{rail}.log")
    text = "\n".join(lines_of(drop_path))
    rail_match = re.search(r"^Net\s*:\s*(\S+)", text, re.M)
    power_match = re.search(r"^Total power\s*:\s*(\S+) W", text, re.M)
    if not rail_match or not power_match or rail_match.group(1) != rail:
        fail(f"{drop_path} gives no total power for {rail}")
    figure = report.get("figures", {}).get("power_mw")
    if not isinstance(figure, (int, float)) or abs(float(power_match.group(1)) - figure / 1e3) > 5e-3 * figure / 1e3:
        fail(f"{drop_path}: total power {power_match.group(1)} W is not the {figure} mW of {report_path}")
    ties[f"power/drop_{rail}.log"] = (f"stand-in: from {report_path}'s run; it names no instance, and its "
                                      "total power is the report's")

# Idle check: the netlist of the final stage and tied parasitics
idle_json_path = os.path.join(args.idle, "idle_power.json")
try:
    with open(idle_json_path) as file:
        idle_record = json.load(file)
    idle_inputs = idle_record["inputs"]
except (OSError, ValueError, KeyError) as error:
    fail(f"{idle_json_path} records no input hashes ({error!r}); run make idle-power again")
if not isinstance(idle_inputs, dict) or len(idle_inputs) != 2:
    fail(f"{idle_json_path}: inputs should name the netlist and the parasitics")
netlist_name = idle_record.get("netlist")
if idle_inputs.get(netlist_name) != final_netlist_hash:
    fail(f"{idle_json_path} was made from a netlist other than the 6_final.v that wrote the judged DEF")
parasitics_path, parasitics_hash = next((path, digest) for path, digest in idle_inputs.items() if path != netlist_name)
if parasitics_path.endswith(".spef"):
    if not os.path.isfile(parasitics_path) or hash_of(parasitics_path) != parasitics_hash:
        fail(f"{idle_json_path}: {parasitics_path} has changed since the idle check read it")
    parasitics_tie = f"{parasitics_path} ({check_spef(parasitics_path)})"
elif parasitics_hash == odb_hash:
    parasitics_tie = "wires estimated on the packaged database"
else:
    fail(f"{idle_json_path} estimated its wires on a database other than {odb_path}")
ties["idle/idle_power.json"] = (f"records the hashes of its inputs: the netlist that 6_final.log wrote with "
                                f"the judged DEF, and {parasitics_tie}")

# The fast grade's idle check at the base clock: the same inputs, at 943 ps
if args.release == "1.6-fast":
    base_clock_path = os.path.join(args.idle_base_clock, "idle_power.json")
    try:
        with open(base_clock_path) as file:
            base_clock_record = json.load(file)
        base_clock_inputs = base_clock_record["inputs"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{base_clock_path} records no input hashes ({error!r}); run make idle-power-base-clock again")
    if base_clock_inputs != idle_inputs:
        fail(f"{base_clock_path} was made from other inputs than {idle_json_path}")
    if base_clock_record.get("period_ns") != 0.943:
        fail(f"{base_clock_path} was run at {base_clock_record.get('period_ns')} ns, not at the base clock's 0.943 ns")
    ties["idle/base_clock/idle_power.json"] = ("records the same input hashes as idle/idle_power.json, and a core "
                                               "period of 0.943 ns")
for window in ["peak", "idle"]:
    power_path = os.path.join(args.idle, window, "power.json")
    try:
        with open(power_path) as file:
            groups = json.loads(file.read())
        cells = {part: sum(groups[group][part] for group in ("Sequential", "Combinational", "Clock")) * 1e3
                 for part in ("internal", "switching", "leakage")}
        cells["total"] = sum(cells.values())
        cells["clock"] = groups["Clock"]["total"] * 1e3
        cells["macro"] = groups["Macro"]["total"] * 1e3
        recorded = {part: float(idle_record[window][part]) for part in cells}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot hold {power_path} against {idle_json_path}: {error!r}")
    if any(abs(cells[part] - recorded[part]) > 1e-4 + 1e-9 * abs(cells[part]) for part in cells):
        fail(f"{power_path} does not give the {window} figures of {idle_json_path}")
    ties[f"idle/{window}/power.json"] = f"gives exactly the {window} figures of idle_power.json"
    highest_path = os.path.join(args.idle, window, "highest.rpt")
    ranked = [plain(line.split()[4]) for line in lines_of(highest_path)
              if len(line.split()) == 5 and re.match(r"^-?[0-9.]+e[-+]\d+$", line.split()[0])]
    strays = [name for name in ranked if name not in components]
    if not ranked or strays:
        fail(f"{highest_path}: {len(ranked)} instances, {len(strays)} not in the judged DEF")
    ties[f"idle/{window}/highest.rpt"] = (f"stand-in: from the same run as idle_power.json; its {len(ranked)} "
                                          "instances are the judged DEF's")

# Power breakdown: the hashes of the report, instance table and idle record it read
breakdown_path = os.path.join(args.power, "breakdown.txt")
breakdown_lines = lines_of(breakdown_path)
read = {os.path.basename(match.group(1)): match.group(2) for line in breakdown_lines
        if (match := re.match(r"^input (\S+) sha256 ([0-9a-f]{64})$", line))}
expected = {"report.json": report_path, "instances.tsv": instances_path, "idle_power.json": idle_json_path}
for name, path in expected.items():
    if name not in read:
        fail(f"{breakdown_path} records no hash of its {name}; run make power-breakdown again")
    if read[name] != hash_of(path):
        fail(f"{breakdown_path} was made from another {name} than {path}")
ties["power/breakdown.txt"] = "records the hashes of the packaged report.json, instances.tsv and idle_power.json"
csv_path = os.path.join(args.power, "breakdown.csv")
for line in lines_of(csv_path)[1:]:
    match = re.match(r'^"?(.*?)"?,(-?[0-9.]+)$', line)
    if not match or not any(text.startswith(match.group(1)) and text.split()[-2] == match.group(2)
                            for text in breakdown_lines if text.endswith(" mW")):
        fail(f"{csv_path}: {line!r} is not a row of {breakdown_path}")
ties["power/breakdown.csv"] = "every row is one of breakdown.txt's"

# Clock skew: the packaged database and tied parasitics, sinks of the layout
for corner in CORNERS:
    log_path = os.path.join(args.skew, f"clock_skew_{corner}.log")
    log_lines = lines_of(log_path)
    header = next((match for line in log_lines
                   if (match := re.match(r"^clock_skew: corner (\S+), database (\S+), parasitics (.*)$", line))), None)
    if not header or header.group(1) != corner:
        fail(f"{log_path} names no database for corner {corner}")
    if not same_file(header.group(2), odb_path):
        fail(f"{log_path} measured {header.group(2)}, not {odb_path}")
    record = session(log_path)
    check_database(log_path, record)
    if header.group(3).startswith("from "):
        spef_path = header.group(3)[5:]
        if "parasitics" in record["hashes"] and record["hashes"]["parasitics"] != hash_of(spef_path):
            fail(f"{log_path} read parasitics whose hash differs from {spef_path}")
        parasitics_tie = f"{spef_path} ({check_spef(spef_path)})"
    else:
        parasitics_tie = "parasitics estimated on it"
    sinks = 0
    for clock in CLOCKS:
        count = next((int(match.group(1)) for line in log_lines
                      if (match := re.match(rf"^clock_skew: {clock} at {corner}: (\d+) sinks", line))), None)
        table = os.path.join(args.skew, f"sinks_{clock}_{corner.lower()}.tsv")
        rows = [line.split("\t") for line in lines_of(table)[1:] if line]
        if count is None or len(rows) != count:
            fail(f"{table} lists {len(rows)} sinks of {clock}, {log_path} counts {count}")
        for fields in rows:
            instance = plain(fields[0].rpartition("/")[0])
            if len(fields) < 2 or components.get(instance) != fields[1]:
                fail(f"{table}: sink {fields[0]} is not so in the judged DEF")
        sinks += count
    ties[f"timing/clock_skew_{corner.lower()}.log"] = (
        f"stand-in: measured on {odb_path} with {parasitics_tie}; its {sinks} sinks "
        "(sinks_*.tsv) are instances of the judged DEF with their masters")

ties["timing/summary.txt"] = f"written here from {report_path} and its run's sta.tsv"
database_readers = ", ".join(os.path.basename(path) for path in database_logs)
ties["layout/sweetpea.odb"] = (f"sha256 equals the database hash that {database_readers} record, and the views "
                               "sessions' netlists hold exactly the judged DEF's instances")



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

# Drop map: drawn from the packaged pin voltages, with the report's worst drop
drop_record_path = os.path.join(args.drop, "drop_map.json")
picture_path = os.path.join(args.drop, "drop_map.png")
try:
    with open(drop_record_path) as file:
        drop_record = json.load(file)
    drawn = {os.path.basename(path): digest for path, digest in drop_record["inputs"].items()}
    map_mv = {rail: float(drop_record["worst_mv"][rail]) for rail in RAILS}
    map_pct = {rail: float(drop_record["worst_pct"][rail]) for rail in RAILS}
    picture_hash = drop_record["picture_sha256"]
except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
    fail(f"cannot read the inputs, drops and picture hash of {drop_record_path} ({error!r}); "
         "run make drop-map with DROP_RECORD")
if picture_hash != hash_of(picture_path):
    fail(f"{picture_path} is not the picture that {drop_record_path} records")
for rail in RAILS:
    voltage_path = os.path.join(args.signoff, "ir", f"{rail}.voltage.csv")
    if drawn.get(f"{rail}.voltage.csv") != hash_of(voltage_path):
        fail(f"{picture_path} was drawn from other pin voltages than {voltage_path}")

# Measured drop of this release, from sign-off's IR check, held to the map and
# to the IR logs
drop_pattern = re.compile(r"^(-?[0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (.+)$")
drops = {}
for rail in RAILS:
    entry = item("ir", f"drop/{rail}")
    match = drop_pattern.match(entry["text"])
    if not match:
        fail(f"cannot read ir/drop/{rail}: {entry['text']!r}")
    percent, limit, where = float(match.group(1)), match.group(2), match.group(4)
    if abs(percent - map_pct[rail]) > 1e-3:
        fail(f"{drop_record_path}: worst {rail} drop {map_pct[rail]:.4f}%, {report_path} gives {percent}%")
    log_path = os.path.join(args.signoff, "ir", f"{rail}.log")
    logged = re.search(r"^Percentage drop\s*:\s*(\S+) %", "\n".join(lines_of(log_path)), re.M)
    if not logged or abs(float(logged.group(1)) - percent) > 6e-3:
        fail(f"{log_path} does not give the {percent}% drop of {report_path}")
    drops[rail] = (map_mv[rail], percent, limit, where)
power_entry = item("power", "total")
power_match = re.match(r"^[0-9.]+ mW (on .+)$", power_entry["text"])
if not power_match:
    fail(f"cannot read power/total: {power_entry['text']!r}")
drop_lines = [
    f"Static drop of release {args.release}, run {args.run}, from the whole sign-off of {signoff['name']} "
    f"(sign-off {signoff['version']}, SIGNOFF {signoff['verdict']})",
    "",
    textwrap.fill(f"Sign-off took the drop at {report['figures']['power_mw']:.2f} mW, its power {power_match.group(1)}, "
                  "from ideal supplies at the feed points of grid/bumps.toml.", 78),
    "",
    f"{'rail':<5} {'worst drop':>10} {'of supply':>10} {'limit':>6}  at",
]
for rail, (millivolts, percent, limit, where) in drops.items():
    drop_lines.append(f"{rail:<5} {millivolts:>7.2f} mV {percent:>9.4f}% {limit:>5}%  {where}")
drop_lines += [
    "",
    textwrap.fill("grid/drop_map.png is drawn from the pin voltages of the same run (power/drop_VDD.voltage.csv and "
                  "power/drop_VSS.voltage.csv). The section \"Measured drop\" of grid/power_grid.rst gives the "
                  "figures of the release and run that it names.", 78),
]
drop_text = "\n".join(drop_lines) + "\n"
ties["grid/drop_map.png"] = (f"drawn from the packaged power/drop_VDD.voltage.csv and power/drop_VSS.voltage.csv, "
                             f"whose hashes {drop_record_path} records with the picture's; its worst drops are "
                             f"{report_path}'s")
ties["grid/measured_drop.txt"] = (f"written here from {report_path}'s IR and power checks, which agree with "
                                  "ir/*.log and the drop map's record")
generated = {
    "timing/summary.txt": (summary_text, f"{report_path}, timing/*/*/sta.tsv"),
    "grid/measured_drop.txt": (drop_text, f"{report_path}, {drop_record_path}"),
}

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


# Sign-off's inputs and the layout's stage stamps against the commit
def committed(path):
    result = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True)
    return hashlib.sha256(result.stdout).hexdigest() if result.returncode == 0 else None


judged_inputs = [{"path": path, "sha256": digest, "commit_sha256": committed(path)}
                 for path, digest in sorted(inputs.items())]
stamps = {}
for stamp in sorted(glob.glob(os.path.join(args.stamps, "**", "*.sum"), recursive=True)):
    path = os.path.relpath(stamp, args.stamps)[:-len(".sum")]
    words = (lines_of(stamp) or [""])[0].split()
    if not words or not re.fullmatch(r"[0-9a-f]{64}", words[0]):
        fail(f"cannot read {stamp}")
    stamps[path] = words[0]

# The layout must have been built from the netlist and constraints that sign-off judged
if args.synth not in inputs:
    fail(f"{report_path} lists no input {args.synth}; give the synthesized netlist that sign-off judged with --synth")
for path, digest in inputs.items():
    if path == args.synth or path.startswith("constraints/"):
        if path not in stamps:
            fail(f"{os.path.join(args.stamps, path)}.sum is missing, so what the layout was built from is unknown")
        if stamps[path] != digest:
            fail(f"the layout was built from a {path} other than the one that sign-off judged")
layout_inputs = [{"path": path, "sha256": digest, "commit_sha256": committed(path)}
                 for path, digest in stamps.items() if not path.startswith("build/")]
differing = [entry["path"] for entry in judged_inputs + layout_inputs
             if entry["commit_sha256"] not in (None, entry["sha256"])]
for path in sorted(set(differing)):
    print(f"handoff: {path} at commit {commit[:12]} differs from the one that sign-off judged "
          "or the layout was built from")
if differing:
    fail(f"{len(set(differing))} sources at commit {commit[:12]} are not the ones that sign-off judged "
         "or the layout was built from; run make signoff at this commit")

# The bump map and feed points are drawn again from the judged DEF's M9
# straps, and must match the committed ones but for their source line.
derived = os.path.join(args.out + ".bumps")
shutil.rmtree(derived, ignore_errors=True)
os.makedirs(derived)
result = subprocess.run([sys.executable, "scripts/bump_map.py", "--def", def_path,
                         "--map", os.path.join(derived, "bump_map.csv"),
                         "--sources", os.path.join(derived, "bumps.toml")],
                        capture_output=True, text=True)
if result.returncode != 0:
    fail(f"the bump map could not be derived from {def_path}: {(result.stdout + result.stderr).strip()[-300:]}")
for name, committed_path in [("bump_map.csv", args.bump_map), ("bumps.toml", args.feed_points)]:
    ours = [line for line in lines_of(committed_path) if not line.startswith("# Generated by")]
    again = [line for line in lines_of(os.path.join(derived, name)) if not line.startswith("# Generated by")]
    if ours != again:
        fail(f"{committed_path} differs from the one derived from the judged DEF's M9 straps")
shutil.rmtree(derived)
bump_tie = f"committed file; derived again from {def_path}'s M9 straps by scripts/bump_map.py, the same but for its source line"

# Committed files are tied to the commit alone, the bump map and feed points
# to the judged DEF as well
for row in deliverables:
    if row[1] == "project":
        at_commit = committed(row[2])
        if at_commit is None:
            fail(f"{row[2]} is not in commit {commit[:12]}")
        state = "equals" if at_commit == hash_of(row[2]) else "DIFFERS FROM"
        ties[row[0]] = f"committed file, {state} its copy at the commit"
        if row[0] in ("grid/bump_map.csv", "grid/bumps.toml"):
            ties[row[0]] += f"; {bump_tie}"
untied = [row[0] for row in deliverables if row[0] not in ties]
if untied:
    fail(f"no tie for {', '.join(untied)}")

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
        data = generated[row[0]][0].encode()
        digest.update(data)
        with open(target, "wb") as file:
            file.write(data)
        source = generated[row[0]][1]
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
    checked = hashes.get(os.path.realpath(source)) if row[1] else None
    if checked and checked != digest.hexdigest():
        fail(f"{source} changed while the package was made")
    files.append({"path": row[0], "bytes": size, "sha256": digest.hexdigest(),
                  "serves": row[3], "made_by": row[4], "source": source, "tie": ties[row[0]]})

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
    "release": args.release,
    "run": args.run,
    "commit": commit,
    "dirty": dirty,
    "signoff": signoff,
    "database": {"path": "layout/sweetpea.odb", "source": odb_path, "sha256": odb_hash,
                 "recorded_by": database_logs},
    "idle": idle_figures,
    "signoff_inputs": judged_inputs,
    "layout_inputs": layout_inputs,
    "differing_from_commit": sorted(set(differing)),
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
    f"release   {args.release}",
    f"run       {args.run}",
    f"commit    {commit}{' (dirty)' if dirty else ''}",
    f"sign-off  configuration {signoff['name']}, version {signoff['version']}, SIGNOFF {signoff['verdict']}",
    f"database  layout/sweetpea.odb sha256 {odb_hash}, as {database_readers} record it",
    f"idle      {idle_figures['ratio_pct']:.2f}% of peak standard-cell power "
    f"(limit {idle_figures['limit_pct']:.0f}%), peak window {idle_figures['peak_window_ns'][0]:.1f} "
    f"to {idle_figures['peak_window_ns'][1]:.1f} ns, idle window {idle_figures['idle_window_ns'][0]:.1f} "
    f"to {idle_figures['idle_window_ns'][1]:.1f} ns",
    "",
    "Notes",
    "",
]
text += [f"- {note}" for note in notes]


def against_commit(entry):
    if entry["commit_sha256"] is None:
        return "not committed"
    return "same at the commit" if entry["commit_sha256"] == entry["sha256"] else "DIFFERS at the commit"


for title, entries in [("Inputs that sign-off judged", judged_inputs),
                       ("Committed inputs of the layout's stages (build stamps)", layout_inputs)]:
    column = max(len(entry["path"]) for entry in entries)
    text += ["", title, ""]
    text += [f"{entry['path']:<{column}}  {entry['sha256']}  {against_commit(entry)}" for entry in entries]
text += ["", "Files", "", f"{'path':<{width}} {'bytes':>11}  {'sha256':<64}  made by; serves"]
for entry in files:
    text.append(f"{entry['path']:<{width}} {entry['bytes']:>11}  {entry['sha256']}  "
                f"{entry['made_by']}; {', '.join(entry['serves'])}")
text += ["", "How each file is tied to the layout that sign-off judged", ""]
for entry in files:
    text += [entry["path"], f"    {entry['tie']}"]
with open(os.path.join(partial, "MANIFEST.txt"), "w") as file:
    file.write("\n".join(text) + "\n")

shutil.rmtree(args.out, ignore_errors=True)
os.rename(partial, args.out)
total = sum(entry["bytes"] for entry in files)
print(f"handoff: {len(files)} files, {total / 1e6:.1f} MB in {args.out}, run {args.run}, "
      f"commit {commit[:12]}{' (dirty)' if dirty else ''}")
