#!/usr/bin/env python3
"""Reports the threshold mix of a netlist's logic cells (SLVT, LVT, RVT) and holds SLVT to its share."""

import argparse
import os
import re
import sys
from collections import Counter

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

SLVT_LIMIT_PCT = 28.0

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
MIX = ("SLVT", "LVT", "RVT")
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
MACRO_NAME = re.compile(r"^fakeram\w*$")

# Taps, fillers and decaps are placed by area and carry no logic, so they are
# counted apart. Counting them would let filler in one flavour move the share.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# registers, latches and clock gates of the kit
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam", "genvar"}

TOKEN = re.compile(r"""
      (?P<space>\s+)
    | (?P<comment>//[^\n]*|/\*.*?\*/)
    | (?P<attribute>\(\*.*?\*\))
    | (?P<escaped>\\\S+)
    | (?P<string>"(?:[^"\\]|\\.)*")
    | (?P<word>[A-Za-z_][\w$]*)
    | (?P<number>\d[\w']*)
    | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def statements(text):
    """Module-level statements as word lists, with module and endmodule as their own."""
    words = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        word = match.group()
        if kind == "word" and word in ("endmodule", "endprimitive"):
            if words:
                raise NetlistError(f"statement cut short by {word}: {' '.join(words[:6])}")
            yield [word]
            continue
        if word == ";":
            yield words
            words = []
        else:
            words.append(word)
    if words:
        raise NetlistError(f"netlist ends inside a statement: {' '.join(words[:6])}")


def count_masters(path):
    masters = Counter()
    modules = []
    inside = False
    with open(path) as handle:
        text = handle.read()
    for words in statements(text):
        head = words[0] if words else ""
        if head == "module":
            if inside:
                raise NetlistError(f"module {words[1]} opens inside module {modules[-1]}")
            modules.append(words[1])
            inside = True
            continue
        if head == "endmodule":
            inside = False
            continue
        if not inside:
            raise NetlistError(f"statement outside a module: {' '.join(words[:6])}")
        if head in DECLARATIONS:
            continue
        # an instance: MASTER [#(...)] NAME (...)
        at = 1
        if len(words) > 1 and words[1] == "#":
            depth = 0
            for at in range(2, len(words)):
                depth += {"(": 1, ")": -1}.get(words[at], 0)
                if depth == 0:
                    break
            at += 1
        if not (re.match(r"^[A-Za-z_]\w*$", head) and at + 1 < len(words) and words[at + 1] == "("
                and words[-1] == ")"):
            raise NetlistError(f"unparsed statement: {' '.join(words[:8])}")
        masters[head] += 1
    if len(modules) != 1:
        raise NetlistError(f"expected one flat module, found {len(modules)}: {modules[:5]}")
    return modules[0], masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default=os.path.join(PROJECT, "build/pnr/6_final.v"))
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT,
                        help="largest SLVT share of the standard cells, in percent")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.netlist):
        print(f"vt_share: FAIL: {arguments.netlist} is missing")
        return 1
    try:
        module, masters = count_masters(arguments.netlist)
    except (NetlistError, UnicodeDecodeError) as error:
        print(f"vt_share: FAIL: {arguments.netlist}: {error}")
        return 1

    logic = Counter()
    sequential = Counter()
    physical = Counter()
    macros = Counter()
    unknown = []
    for master, count in masters.items():
        match = CELL_NAME.match(master)
        if match:
            flavour = FLAVOURS[match.group(2)]
            if PHYSICAL_ONLY.match(match.group(1)):
                physical[flavour] += count
                continue
            logic[flavour] += count
            if SEQUENTIAL.match(match.group(1)):
                sequential[flavour] += count
        elif MACRO_NAME.match(master):
            macros[master] += count
        else:
            unknown.append(master)
    if unknown:
        print(f"vt_share: FAIL: {len(unknown)} masters are neither kit cells nor macros, "
              f"such as {sorted(unknown)[:5]}")
        return 1
    total = sum(logic.values())
    if total == 0:
        print(f"vt_share: FAIL: no standard cells in {arguments.netlist}")
        return 1

    print(f"vt_share: {arguments.netlist} (module {module})")
    print(f"vt_share: {'flavour':<8} {'cells':>8} {'share':>7} {'sequential':>11} {'combinational':>14}   physical-only")
    rows = list(MIX) + [flavour for flavour in FLAVOURS.values()
                        if flavour not in MIX and (logic[flavour] or physical[flavour])]
    for flavour in rows:
        print(f"vt_share: {flavour:<8} {logic[flavour]:>8} {100.0 * logic[flavour] / total:>6.2f}%"
              f" {sequential[flavour]:>11} {logic[flavour] - sequential[flavour]:>14}   {physical[flavour]}")
    print(f"vt_share: {'total':<8} {total:>8} {100.0:>6.2f}% {sum(sequential.values()):>11}"
          f" {total - sum(sequential.values()):>14}   {sum(physical.values())}")
    print(f"vt_share: macros left out: {', '.join(f'{count} {name}' for name, count in sorted(macros.items())) or 'none'}")
    print("vt_share: mix " + ", ".join(f"{flavour} {100.0 * logic[flavour] / total:.2f}%" for flavour in MIX)
          + f" of {total} logic cells")

    # The mix covers the three flavours that the flow loads, and a logic cell
    # of any other fails the check.
    others = total - sum(logic[flavour] for flavour in MIX)
    if others:
        print(f"vt_share: FAIL: {others} logic cells are of none of {', '.join(MIX)}, so the mix leaves them out")
        return 1

    share = 100.0 * logic["SLVT"] / total
    if share > arguments.limit:
        print(f"vt_share: FAIL: SLVT is {share:.2f}% of {total} cells, over {arguments.limit:.0f}%")
        return 1
    print(f"vt_share: PASS: SLVT is {share:.2f}% of {total} cells, within {arguments.limit:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
