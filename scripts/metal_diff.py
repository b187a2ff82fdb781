#!/usr/bin/env python3
"""Registers whose next-state function differs between two netlists of the block."""

import argparse
import json
import sys

import logic_sim

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--before", required=True, help="netlist of the released layout")
parser.add_argument("--after", required=True, help="netlist synthesized from the changed RTL")
parser.add_argument("--liberty", action="append", default=[], help="Liberty file (repeatable); default: the kit's SS views")
parser.add_argument("--hold", action="append", default=["scan_en=0", "test_mode=0"], help="PORT=VALUE in both")
parser.add_argument("--patterns", type=int, default=8192, help="random patterns a pass, simulated side by side")
parser.add_argument("--weights", default="2,8,-8,32,-32",
                    help="passes: 2 is even odds, w ones in 1/w of the patterns, -w zeros in 1/w")
parser.add_argument("--same", action="append", default=[],
                    help="CELL=REGISTER: a cell of the released netlist taken as a register of the changed one")
parser.add_argument("--same-from", help="the edit mapping's report, whose registers give more --same pairs")
parser.add_argument("--fail-on-change", action="store_true", help="fail if any register differs or is added")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--report", required=True, help="JSON of the changed, new and removed registers")
args = parser.parse_args()


def fail(message):
    print(f"metal diff: FAIL: {message}")
    sys.exit(1)


held = {}
for item in args.hold:
    port, value = item.split("=")
    held[port] = int(value)

try:
    logic_sim.load(args.liberty)
    before = logic_sim.Netlist(args.before)
    after = logic_sim.Netlist(args.after)
    if args.same_from:
        mapped = json.load(open(args.same_from)).get("registers")
        if not mapped:
            fail(f"{args.same_from} names no registers")
        args.same += [f"{cell}={register}" for cell, register in sorted(mapped.items())]
    for item in args.same:
        cell, register = item.split("=", 1)
        before.rename(cell, register)
except logic_sim.LogicError as error:
    fail(error)

before_registers = before.registers()
after_registers = after.registers()
spares = {name for name in before_registers - after_registers if name.startswith("spare_g")}
removed = sorted(before_registers - after_registers - spares)
added = sorted(after_registers - before_registers)
if removed:
    fail(f"{len(removed)} registers of the released netlist are gone, {removed[0]} first")

# Each register's next state on both sides, from the same values of every
# register, input port and macro output. A register found on one side only
# is a free variable, so a register that reads a new one differs where it
# is read. Uneven weights reach decodes that even odds rarely hit, such as
# an all-zero address.
differing = {}
for number, weight in enumerate(int(value) for value in args.weights.split(",")):
    values = logic_sim.Values(args.patterns, args.seed + number, held, weight)
    try:
        evaluate_before = logic_sim.Evaluator(before, values)
        evaluate_after = logic_sim.Evaluator(after, values)
        for register in sorted(before_registers & after_registers):
            old = evaluate_before.next_state(register)
            new = evaluate_after.next_state(register)
            if old != new:
                differing.setdefault(register, {})[weight] = bin(old ^ new).count("1")
    except logic_sim.LogicError as error:
        fail(error)

report = {
    "patterns_a_pass": args.patterns,
    "weights": args.weights,
    "seed": args.seed,
    "held": held,
    "compared": len(before_registers & after_registers),
    "changed": [{"register": name, "patterns_differing": counts} for name, counts in sorted(differing.items())],
    "added": [{"register": name, "master": after.cells[name][0]} for name in added],
    "spares_left_out": len(spares),
    "same": args.same,
}
with open(args.report, "w") as handle:
    json.dump(report, handle, indent=2)
    handle.write("\n")

for entry in report["changed"]:
    counts = ", ".join(f"{count} at weight {weight}" for weight, count in entry["patterns_differing"].items())
    print(f"metal diff: changed {entry['register']} ({counts})")
for entry in report["added"]:
    print(f"metal diff: added {entry['register']} ({entry['master']})")
print(f"metal diff: {report['compared']} registers compared in {len(args.weights.split(','))} passes of "
      f"{args.patterns} patterns, {len(differing)} changed, {len(added)} added, {len(spares)} spare flops left out")
if args.fail_on_change and (differing or added):
    fail(f"{len(differing)} registers differ and {len(added)} are added")
