#!/usr/bin/env python3
"""Idle against peak standard-cell power of a gate-level netlist, from the workload run."""

import argparse
import glob
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^(){},]*?)\s*\)")
SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_")
REGISTER_BIT = re.compile(r"^\\?(.*?)(\[\d+\])?(\$_\w+_)?$")


class CheckFailed(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CheckFailed(message)


def require_file(path, what):
    require(path and os.path.isfile(path), f"{what} missing: {path}")


def run(command, log, env=None):
    started = time.monotonic()
    with open(log, "w") as output:
        output.write("# " + shlex.join(command) + "\n")
        output.flush()
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=env, cwd=PROJECT)
    return result.returncode, time.monotonic() - started


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        while block := handle.read(1 << 22):
            digest.update(block)
    return digest.hexdigest()


def log_lines(log):
    with open(log, errors="replace") as handle:
        return [line.rstrip("\n") for line in handle]


# netlist and cell models

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"^module\s+(\w+)", text, re.M)
    require(module, f"no module in {path}")
    body = text[module.end():]
    instances = []
    for match in INSTANCE.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = [(pin, net) for pin, net in CONNECTION.findall(connections) if net]
        instances.append((cell, name, pins))
    require(instances, f"no cell instances found in {path}")
    return module.group(1), instances


def cell_models(cells, model_dir, out_dir):
    """The kit's models of every flavour the netlist uses, renamed from RVT where needed."""
    rvt_files = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*_RVT_*.v")))
    require(rvt_files, f"no RVT cell models in {model_dir}")
    empty = os.path.join(model_dir, "empty.v")
    require_file(empty, "model of the physical-only cells")
    flavours = {match.group(1) for cell in cells if (match := re.search(r"_ASAP7_75t_(R|L|SL)$", cell))}
    files = list(rvt_files) + [empty]
    os.makedirs(out_dir, exist_ok=True)
    for tag in sorted(flavours - {"R"}):
        for source in rvt_files + [empty]:
            base = os.path.basename(source)
            base = base.replace("_RVT_", f"_{FLAVOURS[tag]}_") if source != empty else f"empty_{FLAVOURS[tag]}.v"
            target = os.path.join(out_dir, base)
            with open(source) as handle:
                text = handle.read()
            with open(target, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{tag}", text))
            files.append(target)

    modules = set()
    for path in files:
        with open(path) as handle:
            modules.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    missing = sorted(cell for cell in cells if cell.endswith(tuple(f"_ASAP7_75t_{tag}" for tag in FLAVOURS))
                     and cell not in modules)
    require(not missing, f"no simulation model for {len(missing)} cells: {' '.join(missing[:8])}")
    return files


# simulation

def figures_of(lines):
    figures = {}
    for line in lines:
        match = re.match(r"^FIGURE (\w+) (\S+)$", line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
    return figures


def bench_errors(lines):
    return [line for line in lines if line.startswith(("ERROR", "BENCH FAIL")) or "$error" in line]


def read_saif(path):
    """Nets of the design scope, and the pin rows of each instance below it (the macros)."""
    require_file(path, "activity file")
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    header = "\n".join(lines[:20])
    duration = re.search(r"^\(DURATION (\d+)\)$", header, re.M)
    require(duration, f"{path}: no DURATION")
    require(re.search(r"^\(TIMESCALE 1 ps\)$", header, re.M), f"{path}: time scale is not 1 ps")

    nets = {}
    instances = {}
    stack = []
    for line in lines:
        if line.startswith("(INSTANCE "):
            stack.append(line.split(None, 1)[1])
        elif line == "(NET":
            stack.append(None)
        elif line == ")":
            if stack:
                stack.pop()
        elif (match := SAIF_NET.match(line)) and stack and stack[-1] is None:
            path_names = [name for name in stack if name is not None]
            name, t0, t1, tx, tc = match.groups()
            if len(path_names) == 2:
                nets[name.replace("\\", "")] = (int(t0), int(t1), int(tx), int(tc))
            elif len(path_names) == 3:
                instances.setdefault(path_names[2], []).append(line)
    require(nets, f"{path}: no nets in the design scope")
    return int(duration.group(1)), nets, instances


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name.lstrip("\\"))


def pin_saif(path, duration, nets, macros, instances, scope):
    """Rewrites the net activity as the activity of every standard-cell pin on each net, which the
    timer annotates from SAIF. The simulator leaves the kit's cells out of its own file."""
    pins = 0
    missing = 0
    with open(path, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
        out.write(f"(TIMESCALE 1 ps)\n(DURATION {duration})\n")
        for level in scope:
            out.write(f"(INSTANCE {level}\n")
        out.write("(NET\n")
        for name, (t0, t1, tx, tc) in nets.items():
            out.write(f"({escape(name)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))\n")
        out.write(")\n")
        for name, rows in macros.items():
            out.write(f"(INSTANCE {name}\n(NET\n" + "\n".join(rows) + "\n)\n)\n")
        for cell, name, connections in instances:
            if not re.search(r"_ASAP7_75t_", cell):
                continue
            rows = []
            for pin, net in connections:
                activity = nets.get(net.replace("\\", ""))
                if activity is None:
                    missing += 1
                    continue
                t0, t1, tx, tc = activity
                rows.append(f"({pin} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))")
            if rows:
                pins += len(rows)
                out.write(f"(INSTANCE {escape(name)}\n(NET\n" + "\n".join(rows) + "\n)\n)\n")
        out.write(")\n" * len(scope) + ")\n")
    return pins, missing


def flop_outputs(instances):
    """The register word that drives each flop output net."""
    words = {}
    for cell, name, connections in instances:
        if FLOP.match(cell):
            word = REGISTER_BIT.match(name).group(1)
            for pin, net in connections:
                if pin in ("Q", "QN"):
                    words[net.replace("\\", "")] = word
    return words


def unknown_share(duration, nets, registers):
    """Nets unknown throughout, the share of net time unknown, and the registers behind the first."""
    throughout = [name for name, (_, _, tx, _) in nets.items() if tx >= duration]
    share = 100.0 * sum(min(tx, duration) for _, _, tx, _ in nets.values()) / (duration * len(nets))
    words = {}
    for name in throughout:
        if name in registers:
            word = re.sub(r"\[\d+\]", "[]", registers[name])
            words[word] = words.get(word, 0) + 1
    ranked = sorted(words.items(), key=lambda item: -item[1])
    return len(throughout), share, ranked


# power session

def parse_power(report, session_log):
    require_file(report, "power report")
    with open(report) as handle:
        text = handle.read()
    start = text.find("{")
    require(start >= 0, f"{report}: no JSON power table")
    try:
        groups = json.loads(text[start:])
    except json.JSONDecodeError as error:
        raise CheckFailed(f"{report}: unreadable power table ({error})")
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        require(group in groups, f"{report}: no {group} row")
    cells = {part: sum(groups[group][part] for group in ("Sequential", "Combinational", "Clock")) * 1e3
             for part in ("internal", "switching", "leakage")}
    cells["total"] = sum(cells.values())
    cells["clock"] = groups["Clock"]["total"] * 1e3
    cells["macro"] = groups["Macro"]["total"] * 1e3
    cells["pad"] = groups["Pad"]["total"] * 1e3

    counts = {}
    lines = log_lines(session_log)
    marker = next((index for index, line in enumerate(lines) if line.startswith("idle power: annotation")), None)
    require(marker is not None, f"{session_log}: no activity annotation")
    for line in lines[marker + 1:marker + 6]:
        match = re.match(r"^(vcd|saif|input|unannotated)\s+(\d+)\s*$", line.strip())
        if match:
            counts[match.group(1)] = int(match.group(2))
    require("unannotated" in counts and "saif" in counts, f"{session_log}: no activity annotation counts")
    cells["annotated_pct"] = 100.0 * counts["saif"] / sum(counts.values())
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/pnr/6_final.v")
    parser.add_argument("--design", default="design.json", help="the design's description, which names the bench")
    parser.add_argument("--spef", default="", help="extracted parasitics; without them the wires are estimated")
    parser.add_argument("--database", default="", help="placed database for the estimate (default: beside the netlist)")
    parser.add_argument("--simulator", required=True,
                        help="gate-level run, with {timescale} {libraries} {sources} {top} {seed} {plusargs}")
    parser.add_argument("--library", required=True, help="the simulator's option for one cell library, with {model}")
    parser.add_argument("--window", required=True,
                        help="the simulator's options for an activity window, with {activity} {scope} {begin_ps} {end_ps}")
    parser.add_argument("--router", required=True, help="the router's command line")
    parser.add_argument("--start", required=True,
                        help="the simulator's options for a random start state of the cells, with {seed}; "
                             "empty to start from unknown")
    parser.add_argument("--out", default="build/idle")
    parser.add_argument("--period-ns", type=float, default=None,
                        help="core clock period of the runs (default: the design's)")
    parser.add_argument("--peak", default="peak_start_ns:peak_end_ns", help="FIGUREs that bound the peak window")
    parser.add_argument("--idle", default="idle_start_ns:idle_end_ns", help="FIGUREs that bound the idle window")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    # Release 1.1 takes 20% off release 1.0's 2.53 mW of idle standard-cell power.
    parser.add_argument("--idle-target-mw", type=float, default=2.02)
    parser.add_argument("--min-annotated-pct", type=float, default=95.0)
    # At the toggle rate of the known nets around them, 1% of net time unknown would hide about
    # 0.1 mW of the peak window (see the run record "Unknown nets in the idle-power check").
    parser.add_argument("--max-unknown-pct", type=float, default=1.0, help="share of net time that may stay unknown")
    parser.add_argument("--skip-simulation", action="store_true", help="reuse the activity files in --out")
    parser.add_argument("--seed", type=int, default=1, help="the simulator's seed; the stimulus follows the plusargs")
    args = parser.parse_args()

    os.chdir(PROJECT)
    out = args.out
    os.makedirs(out, exist_ok=True)
    results = {"netlist": args.netlist}
    try:
        status = measure(args, out, results)
    except CheckFailed as error:
        print(f"idle power: FAIL: {error}")
        status = 1
    with open(os.path.join(out, "idle_power.json"), "w") as handle:
        json.dump(results, handle, indent=2)
    return status


def measure(args, out, results):
    with open(args.design) as handle:
        design = json.load(handle)
    bench = design["bench"]
    workload = [entry for entry in bench["plusargs"] if "+test=workload" in entry.split()]
    require(workload, f"{args.design} lists no workload run")
    period_ns = args.period_ns or design["clocks"][0]["period_ns"]
    results["period_ns"] = period_ns
    print(f"core clock period: {period_ns} ns")
    top = design["top"]
    scope = [bench["top"], "dut"]

    require_file(args.netlist, "netlist")
    if args.spef:
        require_file(args.spef, "parasitics")
        database = ""
    else:
        database = args.database or os.path.splitext(args.netlist)[0] + ".odb"
        require_file(database, "placed database for the parasitics estimate")
    results["inputs"] = {path: sha256(path) for path in [args.netlist, args.spef or database]}
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    model_dir = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    sram_model = "tb/fakeram_256x64.v"
    for path in list(bench["files"]) + [sram_model]:
        require_file(path, "testbench source")

    netlist_top, instances = read_netlist(args.netlist)
    require(netlist_top == top, f"{args.netlist}: top module {netlist_top}, expected {top}")
    cells = {cell for cell, _, _ in instances}
    logic_cells = sum(1 for cell, _, _ in instances if not PHYSICAL_ONLY.match(cell))
    print(f"netlist {args.netlist}: {len(instances)} instances, {logic_cells} without taps and fill")
    clock_buffers = sum(1 for _, name, _ in instances if name.startswith("clkbuf"))
    results["clock_buffers"] = clock_buffers

    # gate-level runs
    models = cell_models(cells, model_dir, os.path.join(out, "cells"))
    libraries = " ".join(args.library.format(model=shlex.quote(model)) for model in models)
    sources = " ".join(shlex.quote(path) for path in [args.netlist] + list(bench["files"]) + [sram_model])
    command = shlex.split(args.simulator.format(
        timescale=bench.get("timescale") or "1ns/1ps", libraries=libraries, sources=sources, top=bench["top"],
        seed=args.seed, plusargs=f"{workload[0]} +period_ns={period_ns}"))

    # The registers without reset that the workload never loads would otherwise stay unknown, and the
    # timer reads an unknown net as held low. Power-up leaves them at random levels, so the cells
    # start from a random state. The bench's SRAM model still starts unknown.
    start = shlex.split(args.start.format(seed=args.seed))
    command += start
    results["start"] = shlex.join(start) if start else "unknown"
    windows = {"peak": args.peak.split(":"), "idle": args.idle.split(":")}

    full_log = os.path.join(out, "workload.log")
    if not args.skip_simulation:
        code, seconds = run(command, full_log)
        lines = log_lines(full_log)
        last = next((line for line in reversed(lines) if line.strip()), "")
        require(code == 0 and last == "BENCH PASS" and not bench_errors(lines),
                f"gate-level workload run failed (exit {code}, last line '{last}'), see {full_log}")
        results["workload_seconds"] = round(seconds, 1)
        print(f"workload run passed in {seconds:.0f} s")
    require_file(full_log, "log of the workload run")
    figures = figures_of(log_lines(full_log))
    for name, (begin, end) in windows.items():
        for figure in (begin, end):
            require(figure in figures, f"the workload run prints no FIGURE {figure}")
        require(figures[end] > figures[begin], f"{name} window is empty: {figures[begin]} to {figures[end]} ns")
    results["windows_ns"] = {name: [figures[begin], figures[end]] for name, (begin, end) in windows.items()}

    registers = flop_outputs(instances)
    activity = {}
    for name, (begin, end) in windows.items():
        begin_ps = round(figures[begin] * 1000)
        end_ps = round(figures[end] * 1000)
        saif = os.path.join(out, f"{name}.net.saif")
        log = os.path.join(out, f"{name}.log")
        if not args.skip_simulation:
            if os.path.exists(saif):
                os.remove(saif)
            window = args.window.format(activity=saif, scope=".".join(scope), begin_ps=begin_ps, end_ps=end_ps)
            # The run is stopped at the end of the window, so its exit code says nothing. The file's
            # length and the bench's own checks up to that point tell whether it ran through.
            _, seconds = run(command + shlex.split(window), log)
            results[f"{name}_seconds"] = round(seconds, 1)
            errors = bench_errors(log_lines(log))
            require(not errors, f"{name} window run reports '{errors[0] if errors else ''}', see {log}")
        duration, nets, macros = read_saif(saif)
        require(abs(duration - (end_ps - begin_ps)) <= 1,
                f"{saif}: {duration} ps of activity, the window is {end_ps - begin_ps} ps")
        toggles = sum(tc for _, _, _, tc in nets.values())
        clock_toggles = sum(nets.get(port, (0, 0, 0, 0))[3] for port in ("clk", "ring_clk"))
        unknown, unknown_pct, unknown_registers = unknown_share(duration, nets, registers)
        require(toggles - clock_toggles > 0, f"{name} window: no net toggles but the clocks")
        pins_saif = os.path.join(out, f"{name}.saif")
        pins, missing = pin_saif(pins_saif, duration, nets, macros, instances, scope)
        activity[name] = pins_saif
        results[name] = {"nets": len(nets), "unknown_nets": unknown, "unknown_pct": round(unknown_pct, 3),
                         "unknown_registers": dict(unknown_registers[:10]), "toggles": toggles,
                         "pins_written": pins, "pins_without_net_activity": missing,
                         "saif_bytes": os.path.getsize(saif)}
        print(f"{name}: {figures[begin]:.3f} to {figures[end]:.3f} ns, {len(nets)} nets, {toggles} toggles, "
              f"{unknown} nets unknown throughout ({unknown_pct:.2f}% of net time unknown), "
              f"{pins} cell pins written ({missing} on nets without activity)")

    # power at the slow corner
    for name, saif in activity.items():
        env = dict(os.environ, IDLE_NETLIST=args.netlist, IDLE_SPEF=args.spef, IDLE_DATABASE=database,
                   IDLE_ACTIVITY=saif, IDLE_SCOPE="/".join(scope), IDLE_REPORTS=os.path.join(out, name),
                   SYNTH_NETLIST=os.path.abspath(args.netlist), RESULTS_DIR=os.path.join(PROJECT, out, "flow"))
        os.makedirs(os.path.join(out, name), exist_ok=True)
        log = os.path.join(out, f"{name}.power.log")
        code, seconds = run(shlex.split(args.router) + ["scripts/idle_power.tcl"], log, env=env)
        lines = log_lines(log)
        require(code == 0 and any(line.startswith("idle power: session done") for line in lines),
                f"power session for the {name} window failed (exit {code}), see {log}")
        if name == "peak":
            parasitics = next((line for line in lines if line.startswith("idle power: parasitics")), "")
            results["parasitics"] = parasitics.split(":", 2)[-1].strip()
            if args.spef:
                missing = sum(int(match.group(1)) for line in lines
                              if (match := re.match(r"^Found (\d+) (partially )?unannotated drivers", line)))
                require(any(line.startswith("Found ") for line in lines), f"{log}: no parasitic annotation counts")
                open_line = next((line for line in lines if line.startswith("idle power: open outputs ")), "")
                require(re.fullmatch(r"idle power: open outputs \d+", open_line), f"{log}: no count of open outputs")
                open_outputs = int(open_line.split()[-1])
                require(open_outputs <= missing, f"{log}: {open_outputs} open outputs, but {missing} unannotated drivers")
                missing -= open_outputs
                results["open_outputs"] = open_outputs
                results["drivers_without_parasitics"] = missing
                require(missing <= 0.01 * logic_cells,
                        f"{missing} drivers have no or partial parasitics in {args.spef}, at most 1% of the cells may")
            count = next((line for line in lines if line.startswith("idle power: logic cells")), "")
            require(count, f"{log}: no cell count")
            database_cells = int(count.split()[-1])
            require(database_cells == logic_cells,
                    f"the timer's design has {database_cells} cells, the simulated netlist {logic_cells}")
        power = parse_power(os.path.join(out, name, "power.json"), log)
        results[name].update({key: round(value, 4) for key, value in power.items()})
        results[name]["power_seconds"] = round(seconds, 1)

    with open("signoff/sweetpea.limits.toml", "rb") as handle:
        limits = tomllib.load(handle)
    corner = limits.get("power", {}).get("corner", "SS")
    macro_count = sum(1 for cell, _, _ in instances if cell.startswith("fakeram_"))
    macro_mw = limits.get("power", {}).get("macro_mw", {}).get("fakeram_256x64", 0.0) * macro_count

    print()
    print(f"parasitics: {results['parasitics']}")
    if not clock_buffers:
        print("the netlist has no clock tree yet, so its clock power, and the ratio, are trial figures")
    print(f"corner {corner}; SRAM macros excluded: {macro_count} of them, "
          f"{results['peak']['macro']:.3f} mW (peak) and {results['idle']['macro']:.3f} mW (idle) in the libraries, "
          f"{macro_mw:.1f} mW as the sign-off counts them")
    print(f"{'window':8} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'clock':>9}  annotated")
    for name in ("peak", "idle"):
        row = results[name]
        print(f"{name:8} {row['internal']:9.3f} {row['switching']:9.3f} {row['leakage']:9.3f} {row['total']:9.3f} "
              f"{row['clock']:9.3f}  {row['annotated_pct']:.1f}% of pins   (mW)")

    for name in ("peak", "idle"):
        require(results[name]["annotated_pct"] >= args.min_annotated_pct,
                f"{name} window: {results[name]['annotated_pct']:.1f}% of pins annotated, "
                f"at least {args.min_annotated_pct:.0f}% needed")
        require(results[name]["switching"] > 0, f"{name} window: no switching power")
        behind = ", ".join(f"{word} ({bits})" for word, bits in list(results[name]["unknown_registers"].items())[:3])
        require(results[name]["unknown_pct"] <= args.max_unknown_pct,
                f"{name} window: {results[name]['unknown_pct']:.2f}% of net time unknown, at most "
                f"{args.max_unknown_pct:g}% allowed ({results[name]['unknown_nets']} nets unknown throughout, "
                f"behind {behind or 'no register'})")
    ratio = 100.0 * results["idle"]["total"] / results["peak"]["total"]
    results["ratio_pct"] = round(ratio, 2)
    results["limit_pct"] = args.limit_pct
    results["idle_target_mw"] = args.idle_target_mw
    verdict = "pass" if ratio <= args.limit_pct else "FAIL"
    print(f"idle / peak standard-cell power: {ratio:.1f}% (limit {args.limit_pct:.0f}%): {verdict}")
    idle_mw = results["idle"]["total"]
    idle_verdict = "pass" if idle_mw <= args.idle_target_mw else "FAIL"
    print(f"idle standard-cell power: {idle_mw:.3f} mW (at most {args.idle_target_mw:.2f} mW): {idle_verdict}")
    return 0 if verdict == "pass" and idle_verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
