#!/usr/bin/env python3
"""Break sign-off's power figure down and set it beside the idle check's peak window."""

import argparse
import csv
import hashlib
import json
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="sign-off's report.json")
parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
parser.add_argument("--limits", required=True, help="the limits file with [power] macro_mw")
parser.add_argument("--idle", required=True, help="the idle check's idle_power.json")
parser.add_argument("--out", required=True, help="output name without extension (.txt and .csv)")
# Release 1.1 takes 10% off release 1.0's 26.74 mW of standard cells at the peak window.
parser.add_argument("--cells-target-mw", type=float, default=24.07,
                    help="most standard-cell power at the peak window")
args = parser.parse_args()


def fail(message):
    sys.exit(f"power breakdown: {message}")


# Sign-off's figures
try:
    with open(args.report) as file:
        report = json.load(file)
    figures = report["figures"]
    power_check = report["checks"]["power"]
except (OSError, ValueError, KeyError) as error:
    fail(f"cannot read the power figures of {args.report}: {error!r}")


def figure(name):
    entry = figures.get(name)
    if entry is None:
        fail(f"{args.report} has no figure {name}")
    return float(entry["value"] if isinstance(entry, dict) else entry)


total = figure("power_mw")
clock = figure("clock_power_mw")
sequential = figure("sequential_power_mw")
combinational = figure("combinational_power_mw")
macro = figure("macro_power_mw")
total_text = next((item["text"] for item in power_check["items"] if item["name"] == "total"), "")
if not total_text:
    fail(f"{args.report} has no power/total item")

with open(args.limits, "rb") as file:
    added_mw = tomllib.load(file).get("power", {}).get("macro_mw", {})
if not added_mw:
    fail(f"{args.limits} gives no [power] macro_mw")

# Instance table: watts per instance
cells_mw = 0.0
library_mw = {}
leakage_mw = {}
count = {}
rows = 0
with open(args.instances) as file:
    reader = csv.reader(file, delimiter="\t")
    header = next(reader, None)
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{args.instances} has an unexpected header {header}")
    for line, row in enumerate(reader, start=2):
        if len(row) != 6:
            fail(f"{args.instances} line {line} has {len(row)} fields")
        try:
            watts = [float(value) for value in row[2:]]
        except ValueError:
            fail(f"{args.instances} line {line} is not numeric")
        rows += 1
        cell = row[1]
        if cell in added_mw:
            library_mw[cell] = library_mw.get(cell, 0.0) + 1e3 * watts[3]
            leakage_mw[cell] = leakage_mw.get(cell, 0.0) + 1e3 * watts[2]
            count[cell] = count.get(cell, 0) + 1
        else:
            cells_mw += 1e3 * watts[3]
if rows == 0:
    fail(f"{args.instances} lists no instance")
for cell in added_mw:
    if cell not in count:
        fail(f"{args.instances} lists no instance of {cell}")

macro_library = sum(library_mw.values())
macro_added = sum(added_mw[cell] * count[cell] for cell in count)
macros = sum(count.values())

# The parts must add up to sign-off's own totals
checks = [
    ("standard cells against clock, sequential and combinational", cells_mw, clock + sequential + combinational),
    ("macros against the library power and the added power", macro, macro_library + macro_added),
    ("total against the parts", total, cells_mw + macro_library + macro_added),
]
for what, left, right in checks:
    if abs(left - right) > 0.005 * max(abs(left), abs(right), 1e-9):
        fail(f"{what}: {left:.3f} mW and {right:.3f} mW differ by more than 0.5%")

# The idle check's peak window
try:
    with open(args.idle) as file:
        idle = json.load(file)
    peak = idle["peak"]
    idle_cells = float(peak["total"])
    idle_macro = float(peak["macro"])
    idle_window = idle["windows_ns"]["peak"]
    idle_parasitics = idle["parasitics"]
except (OSError, ValueError, KeyError) as error:
    fail(f"cannot read the peak window of {args.idle}: {error!r}")

spec_count = cells_mw + sum(added_mw[cell] * count[cell] for cell in count)
rows_out = [
    ("standard cells, clock network", clock),
    ("standard cells, sequential", sequential),
    ("standard cells, combinational", combinational),
    ("standard cells, total", cells_mw),
]
for cell in sorted(count):
    rows_out.append((f"{cell} x {count[cell]}, library power", library_mw[cell]))
    rows_out.append((f"{cell} x {count[cell]}, of which leakage", leakage_mw[cell]))
    rows_out.append((f"{cell} x {count[cell]}, added {added_mw[cell]:.1f} mW each", added_mw[cell] * count[cell]))
rows_out.append(("sign-off total (drop taken at this power)", total))
rows_out.append(("specification's count (cells plus the added SRAM power)", spec_count))
rows_out.append(("idle check, standard cells at its peak window", idle_cells))
rows_out.append(("idle check, macros' library power at its peak window", idle_macro))

with open(args.out + ".csv", "w", newline="") as file:
    writer = csv.writer(file)
    writer.writerow(["part", "mW"])
    for name, value in rows_out:
        writer.writerow([name, f"{value:.3f}"])

lines = [f"sign-off power: {total_text}"]
lines += [f"{name:<62} {value:8.3f} mW" for name, value in rows_out]
lines.append(f"sign-off total over the specification's count: {total / spec_count:.3f}")
lines.append(f"standard cells, idle check over sign-off: {idle_cells / cells_mw:.4f} "
             f"(window {idle_window[0]:.1f} to {idle_window[1]:.1f} ns, parasitics {idle_parasitics})")
lines.append(f"macros: {macros}")
for path in [args.report, args.instances, args.idle]:
    with open(path, "rb") as file:
        lines.append(f"input {path} sha256 {hashlib.sha256(file.read()).hexdigest()}")
verdict = "pass" if cells_mw <= args.cells_target_mw else "FAIL"
lines.append(f"standard cells against the target: {cells_mw:.3f} mW "
             f"(at most {args.cells_target_mw:.2f} mW): {verdict}")
text = "\n".join(lines) + "\n"
with open(args.out + ".txt", "w") as file:
    file.write(text)
print(text, end="")
if verdict != "pass":
    sys.exit(1)
