#!/usr/bin/env python3
"""The router's slack at every endpoint against sign-off's, by mode, corner and parasitics"""

import argparse
import math
import os
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--router", required=True, help="folder of the router's tables, MODE_CORNER_PARASITICS.tsv")
parser.add_argument("--signoff", required=True, help="sign-off's run folder, with timing/MODE/CORNER/sta.tsv")
parser.add_argument("--out", required=True)
parser.add_argument("--modes", nargs="+", default=["func", "shift", "mbist"])
parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
parser.add_argument("--parasitics", nargs="+", default=["router", "signoff"])
parser.add_argument("--one-sided", type=int, default=10,
                    help="endpoints that one side alone may have in a pair of tables")
parser.add_argument("--setup-target", type=float, default=20.0)
parser.add_argument("--hold-target", type=float, default=5.0)
parser.add_argument("--window", type=float, default=20.0, help="ps either side of a target that count as near it")
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"timer_gap: FAIL: {message}", flush=True)


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def keep_worse(table, key, slack):
    if key not in table or slack < table[key]:
        table[key] = slack


def read_router(path):
    """Slack in ps by (side, role, endpoint), or None where the table is refused."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
        return None
    table = {}
    rows = 0
    ended = None
    header = False
    with open(path, errors="replace") as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if ended is not None:
                fail(f"{path}:{line_number}: a line after the end row")
                return None
            if line.startswith("# "):
                continue
            fields = line.split("\t")
            if fields[0] == "side" and not header:
                header = True
                continue
            if fields[0] == "end" and len(fields) == 2 and fields[1].isdigit():
                ended = int(fields[1])
                continue
            try:
                side, role, port, slack, endpoint, _ = fields
                if side not in ("max", "min") or port not in ("0", "1") or not role:
                    raise ValueError
                slack = number(slack)
            except ValueError:
                fail(f"{path}:{line_number}: unparsed line '{line[:120]}'")
                return None
            keep_worse(table, (side, role, endpoint.replace("\\", "")), slack)
            rows += 1
    if not header:
        fail(f"{path} has no header row")
        return None
    if ended is None:
        fail(f"{path} has no end row, so it was cut short")
        return None
    if ended != rows:
        fail(f"{path} counts {ended} rows at its end and holds {rows}")
        return None
    return table


def read_signoff(path):
    """Slack in ps by (side, role, endpoint) from sign-off's table. Only its slack,
    worst and end rows are read, and each of these must parse."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
        return None
    table = {}
    worst = {}
    ended = False
    with open(path, errors="replace") as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            kind = line.split("\t", 1)[0]
            if kind not in ("slack", "worst", "end"):
                continue
            fields = line.split("\t")
            try:
                if kind == "slack":
                    _, side, role, port, slack, endpoint, _ = fields
                    if side not in ("max", "min") or port not in ("0", "1") or not role or not endpoint:
                        raise ValueError
                    keep_worse(table, (side, role, endpoint.replace("\\", "")), number(slack) * 1000.0)
                elif kind == "worst":
                    _, side, slack = fields
                    if side not in ("max", "min"):
                        raise ValueError
                    worst[side] = number(slack) * 1000.0
                elif fields == ["end"]:
                    ended = True
                else:
                    raise ValueError
            except ValueError:
                fail(f"{path}:{line_number}: unparsed line '{line[:120]}'")
                return None
    if not ended:
        fail(f"{path} has no end row, so it was cut short")
        return None
    # The worst slack that sign-off printed must be the worst of its rows.
    for side in ("max", "min"):
        slacks = [slack for (row_side, _, _), slack in table.items() if row_side == side]
        if not slacks or side not in worst:
            fail(f"{path} has no {side} slack rows or no worst {side} row")
            return None
        if abs(min(slacks) - worst[side]) > 0.01:
            fail(f"{path}: worst {side} slack {worst[side]:.3f} ps, but its rows reach {min(slacks):.3f} ps")
            return None
    return table


def category(endpoint):
    for pin in ("D", "SI"):
        if endpoint.endswith("/" + pin):
            return pin
    return "other"


def percentile(values, share):
    position = share * (len(values) - 1)
    low = math.floor(position)
    high = min(low + 1, len(values) - 1)
    return values[low] + (values[high] - values[low]) * (position - low)


def spread(values):
    if not values:
        return None
    values = sorted(values)
    return {"count": len(values), "least": values[0], "p1": percentile(values, 0.01),
            "mean": sum(values) / len(values), "p99": percentile(values, 0.99), "worst": values[-1]}


os.makedirs(args.out, exist_ok=True)
CHECKS = {"max": "setup", "min": "hold"}
TARGETS = {"max": args.setup_target, "min": args.hold_target}
rows = []
leaders = []

for mode in args.modes:
    for corner in args.corners:
        signoff_path = os.path.join(args.signoff, "timing", mode, corner, "sta.tsv")
        signoff = read_signoff(signoff_path)
        for parasitics in args.parasitics:
            router_path = os.path.join(args.router, f"{mode}_{corner}_{parasitics}.tsv")
            router = read_router(router_path)
            if signoff is None or router is None:
                continue

            # Endpoints of one side only
            router_only = sorted(set(router) - set(signoff))
            signoff_only = sorted(set(signoff) - set(router))
            label = f"{mode} {corner} {parasitics}"
            print(f"timer_gap: {label}: {len(router) - len(router_only)} endpoints in both, "
                  f"{len(router_only)} in the router's table only, {len(signoff_only)} in sign-off's only")
            for name, only in (("the router's", router_only), ("sign-off's", signoff_only)):
                for side, role, endpoint in only[:5]:
                    print(f"timer_gap:   {name} only: {side} {role} {endpoint}")
                if len(only) > args.one_sided:
                    fail(f"{label}: {len(only)} endpoints in {name} table only, over {args.one_sided}")

            # Differences by check, pin and nearness
            # The router's slack less sign-off's, so a positive figure is slack
            # that only the router sees.
            groups = {}
            for key in sorted(set(router) & set(signoff)):
                side, role, endpoint = key
                difference = router[key] - signoff[key]
                near = abs(signoff[key] - TARGETS[side]) <= args.window
                for scope in ("all", "near") if near else ("all",):
                    groups.setdefault((CHECKS[side], category(endpoint), scope), []).append(difference)
                if near:
                    leaders.append((difference, mode, corner, parasitics, CHECKS[side], role, endpoint,
                                    router[key], signoff[key]))
            for check in ("setup", "hold"):
                for pin in ("D", "SI", "other"):
                    for scope in ("all", "near"):
                        figures = spread(groups.get((check, pin, scope), []))
                        rows.append((mode, corner, parasitics, check, pin, scope, figures))

# Tables
columns = ["mode", "corner", "parasitics", "check", "pins", "endpoints", "count",
           "worst_ps", "p99_ps", "mean_ps", "p1_ps", "least_ps"]
with open(os.path.join(args.out, "summary.tsv"), "w") as handle:
    handle.write("\t".join(columns) + "\n")
    for mode, corner, parasitics, check, pin, scope, figures in rows:
        values = ["0", "-", "-", "-", "-", "-"] if figures is None else [
            str(figures["count"])] + [f"{figures[name]:.3f}" for name in ("worst", "p99", "mean", "p1", "least")]
        handle.write("\t".join([mode, corner, parasitics, check, pin, scope] + values) + "\n")

lines = [f"router less sign-off, ps; near is within {args.window:g} ps of the target "
         f"(setup {args.setup_target:g} ps, hold {args.hold_target:g} ps) in sign-off's slack", "",
         f"{'mode':<6} {'corner':<6} {'wires':<8} {'check':<6} {'pins':<6} {'ends':<5} "
         f"{'count':>6} {'worst':>8} {'p99':>8} {'mean':>8} {'p1':>8} {'least':>8}"]
for mode, corner, parasitics, check, pin, scope, figures in rows:
    if figures is None:
        lines.append(f"{mode:<6} {corner:<6} {parasitics:<8} {check:<6} {pin:<6} {scope:<5} {0:>6}")
        continue
    lines.append(f"{mode:<6} {corner:<6} {parasitics:<8} {check:<6} {pin:<6} {scope:<5} {figures['count']:>6} "
                 + " ".join(f"{figures[name]:>8.2f}" for name in ("worst", "p99", "mean", "p1", "least")))

# Largest gaps near the targets, over every mode and corner
leaders.sort(key=lambda item: -item[0])
with open(os.path.join(args.out, "near_worst.tsv"), "w") as handle:
    handle.write("difference_ps\tmode\tcorner\tparasitics\tcheck\trole\tendpoint\trouter_ps\tsignoff_ps\n")
    for item in leaders[:200]:
        handle.write("\t".join(f"{value:.3f}" if isinstance(value, float) else value for value in item) + "\n")

with open(os.path.join(args.out, "summary.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))

if failures:
    print(f"timer_gap: FAIL: {len(failures)} fault{'s' if len(failures) > 1 else ''}, the first: {failures[0]}")
    sys.exit(1)
print(f"timer_gap: PASS: {len(args.modes) * len(args.corners) * len(args.parasitics)} pairs of tables compared, "
      f"results in {args.out}")
