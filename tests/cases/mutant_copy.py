"""A flat copy of a patched source folder with one hand mutant's edits."""

import argparse
import glob
import os
import re
import shutil
import sys


def write_mutant(tool, source, out, edits, make_target):
    """Copies the RTL, bench and model of source into out and applies edits.

    Each edit is (file, pattern, replacement), and the pattern, a regular
    expression, must match exactly once.
    """
    sources = sorted(glob.glob(os.path.join(source, "rtl", "*.v")))
    bench = sorted(glob.glob(os.path.join(source, "tb", "*")) + glob.glob(os.path.join(source, "model", "*")))
    if not sources or not bench:
        sys.exit(f"{tool}: no patched sources under {source}, run make {make_target}")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    for path in sources + bench:
        shutil.copy(path, out)

    for name, pattern, replacement in edits:
        target = os.path.join(out, name)
        with open(target) as file:
            text = file.read()
        text, found = re.subn(pattern, lambda match: replacement, text)
        if found != 1:
            sys.exit(f"{tool}: {name}: {found} matches of {pattern!r}, expected 1")
        with open(target, "w") as file:
            file.write(text)
    print(out)


def run(tool, edits, default_source, make_target):
    """Writes the copy of the mutant named on the command line."""
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant")
    parser.add_argument("out", help="folder for the copy, emptied first")
    parser.add_argument("--source", default=default_source, help=f"the patched copy of make {make_target}")
    args = parser.parse_args()
    if args.mutant not in edits:
        sys.exit(f"{tool}: no mutant {args.mutant}; the mutants are {', '.join(edits)}")
    write_mutant(tool, args.source, args.out, edits[args.mutant], make_target)
