#!/usr/bin/env python3
"""Copies of sign-off's report and instance table with every standard cell's power raised by a fifth,
so that the parts still add up and the power breakdown must refuse the total against its target."""

import csv
import json
import os
import sys

report_path = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/sweetpea/report.json"
instances_path = sys.argv[2] if len(sys.argv) > 2 else "build/signoff/sweetpea/power/instances.tsv"
out = sys.argv[3] if len(sys.argv) > 3 else "build/cases/power_over_target"
factor = 1.2

os.makedirs(out, exist_ok=True)
raised = 0.0
rows = 0
with open(instances_path) as source, open(os.path.join(out, "instances.tsv"), "w", newline="") as copy:
    reader = csv.reader(source, delimiter="\t")
    writer = csv.writer(copy, delimiter="\t", lineterminator="\n")
    writer.writerow(next(reader))
    for row in reader:
        if not row[1].startswith("fakeram"):
            before = float(row[5])
            row[2:] = [repr(float(value) * factor) for value in row[2:]]
            raised += float(row[5]) - before
            rows += 1
        writer.writerow(row)
if rows == 0:
    sys.exit("make_power_over_target: no standard cell in the instance table")

with open(report_path) as file:
    report = json.load(file)
figures = report["figures"]


def scale(name, factor_or_delta, add=False):
    entry = figures[name]
    value = float(entry["value"] if isinstance(entry, dict) else entry)
    value = value + factor_or_delta if add else value * factor_or_delta
    if isinstance(entry, dict):
        entry["value"] = value
    else:
        figures[name] = value


for name in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw"):
    scale(name, factor)
scale("power_mw", 1e3 * raised, add=True)
with open(os.path.join(out, "report.json"), "w") as file:
    json.dump(report, file)
print(os.path.join(out, "report.json"))
