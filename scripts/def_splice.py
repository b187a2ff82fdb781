#!/usr/bin/env python3
"""The changed nets' routing of a metal-only ECO, spliced from the router's scratch DEF into the edited DEF."""

import argparse
import collections
import os
import re
import sys

ROUTING = re.compile(r"^\s*\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")
CONNECTION = re.compile(r"\( \S+ \S+ \)")
LAYER = re.compile(r"^\s*(?:\+ ROUTED|NEW) (\S+) ")


class DefError(Exception):
    pass


def read_lines(path):
    if not os.path.exists(path):
        raise DefError(f"{path} is missing")
    with open(path) as handle:
        return handle.read().splitlines()


def nets_section(lines, path):
    """First and last line of the NETS section, and each net's lines by name"""
    starts = [index for index, line in enumerate(lines) if re.match(r"^NETS \d+ ;$", line)]
    ends = [index for index, line in enumerate(lines) if line == "END NETS"]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise DefError(f"{path}: no single NETS section")
    entries = collections.OrderedDict()
    spans = {}
    name = None
    for index in range(starts[0] + 1, ends[0]):
        line = lines[index]
        if name is None:
            match = re.match(r"^\s*- (\S+)", line)
            if not match:
                raise DefError(f"{path}:{index + 1}: unparsed line in NETS: {line[:80]}")
            name = match.group(1)
            if name in entries:
                raise DefError(f"{path}: net {name} appears twice")
            entries[name] = []
            spans[name] = [index, index]
        entries[name].append(line)
        spans[name][1] = index
        if line.rstrip().endswith(";"):
            name = None
    if name is not None:
        raise DefError(f"{path}: net {name} is not closed before END NETS")
    return starts[0], ends[0], entries, spans


def split_entry(entry):
    """Connections and properties of a net, and its routing"""
    for index, line in enumerate(entry):
        if ROUTING.match(line):
            return entry[:index], entry[index:]
    return entry, []


def header_text(header):
    text = "\n".join(line.rstrip() for line in header)
    return text[:-1].rstrip() if text.endswith(";") else text


def read_names(path):
    names = [line.strip() for line in read_lines(path) if line.strip() and not line.startswith("#")]
    if not names:
        raise DefError(f"{path} lists no nets")
    if len(set(names)) != len(names):
        raise DefError(f"{path} lists a net twice")
    return names


def layers(routing):
    used = collections.Counter()
    for line in routing:
        match = LAYER.match(line)
        if match:
            kind = "via" if re.search(r"\) (VIA|via)\S*\s*;?$", line) else "patch" if " RECT " in line else "wire"
            used[(match.group(1), kind)] += 1
    return used


def splice(args):
    names = read_names(args.nets)
    edit = read_lines(args.edit)
    scratch = read_lines(args.scratch)
    _, _, edit_nets, spans = nets_section(edit, args.edit)
    _, _, scratch_nets, _ = nets_section(scratch, args.scratch)

    faults = []
    replaced = {}
    for name in names:
        if name not in edit_nets:
            faults.append(f"{name} is not a net of the edited DEF")
            continue
        if name not in scratch_nets:
            faults.append(f"{name} is missing from the scratch DEF's NETS")
            continue
        edit_header, _ = split_entry(edit_nets[name])
        scratch_header, routing = split_entry(scratch_nets[name])
        if not routing and len(CONNECTION.findall(header_text(scratch_header))) > 1:
            faults.append(f"{name} is not routed in the scratch DEF")
            continue
        if header_text(edit_header) != header_text(scratch_header):
            faults.append(f"{name} has other connections or properties in the scratch DEF")
            continue
        replaced[name] = scratch_nets[name]
    if faults:
        raise DefError("; ".join(faults))

    # Every line outside the changed entries is the edited DEF's own.
    starts = {spans[name][0]: name for name in replaced}
    output = []
    index = 0
    while index < len(edit):
        if index in starts:
            name = starts[index]
            output.extend(replaced[name])
            index = spans[name][1] + 1
        else:
            output.append(edit[index])
            index += 1

    _, _, out_nets, _ = nets_section(output, args.out)
    outside_edit = [line for line, keep in zip(edit, in_nets(edit)) if not keep]
    outside_out = [line for line, keep in zip(output, in_nets(output)) if not keep]
    if outside_edit != outside_out:
        raise DefError("lines outside NETS would change")
    differing = [name for name in edit_nets if out_nets.get(name) != edit_nets[name]]
    unexpected = sorted(set(differing) - set(names)) + sorted(set(out_nets) - set(edit_nets))
    if unexpected or list(out_nets) != list(edit_nets):
        raise DefError("nets other than the changed ones would change: " + " ".join(unexpected[:20]))

    temporary = args.out + ".part"
    with open(temporary, "w") as handle:
        handle.write("\n".join(output) + "\n")
    os.replace(temporary, args.out)

    for name in names:
        _, routing = split_entry(replaced[name])
        summary = " ".join(f"{layer} {count} {kind}{'s' if count > 1 else ''}"
                           for (layer, kind), count in sorted(layers(routing).items()))
        print(f"def_splice: {name}: {summary}")
    print(f"def_splice: {len(names)} nets spliced into {args.out}")


def in_nets(lines):
    inside = False
    for line in lines:
        if re.match(r"^NETS \d+ ;$", line):
            inside = True
        yield inside
        if line == "END NETS":
            inside = False


def compare(args):
    names = read_names(args.nets)
    _, _, release, _ = nets_section(read_lines(args.release), args.release)
    _, _, routed, _ = nets_section(read_lines(args.routed), args.routed)
    differing = sorted(name for name in set(release) | set(routed) if release.get(name) != routed.get(name))
    for name in differing:
        state = "new" if name not in release else "gone" if name not in routed else "changed"
        print(f"def_splice: {state} {name}")
    extra = sorted(set(differing) - set(names))
    same = sorted(set(names) - set(differing))
    if extra or same:
        raise DefError(f"differing nets are not the changed list: {len(extra)} not listed ({' '.join(extra[:20])}), "
                       f"{len(same)} listed but unchanged ({' '.join(same[:20])})")
    print(f"def_splice: {len(differing)} nets differ from {args.release}, exactly the changed list")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("splice", help="write the routed DEF")
    run.add_argument("--edit", required=True, help="the edited DEF")
    run.add_argument("--scratch", required=True, help="the router's scratch DEF")
    run.add_argument("--nets", required=True, help="the changed nets, one a line")
    run.add_argument("--out", required=True, help="the routed DEF")
    run.set_defaults(action=splice)
    check = commands.add_parser("compare", help="nets whose text differs from the release's DEF")
    check.add_argument("--release", required=True, help="release 1.3's final DEF")
    check.add_argument("--routed", required=True, help="the routed DEF")
    check.add_argument("--nets", required=True, help="the changed nets, one a line")
    check.set_defaults(action=compare)
    args = parser.parse_args()
    try:
        args.action(args)
    except DefError as error:
        sys.exit(f"def_splice: {error}")


if __name__ == "__main__":
    main()
