#!/usr/bin/env python3
"""Hand mutants of the second-best cost in the patched RTL: the record's second unmasked by its flag, a
non-strict compare with the second, or the unmasked second with the first position keeping its cost (leak).
The copy holds the patched sources, bench and model with the mutant."""

import argparse
import glob
import os
import re
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("mutant", choices=["mask", "compare", "leak"])
parser.add_argument("out", help="folder for the copy, emptied first")
parser.add_argument("--source", default="build/eco/src", help="the patched copy of make eco-src")
args = parser.parse_args()

# Each edit is (file, pattern, replacement, count): the pattern is a regular
# expression and must match exactly count times.
UNMASKED = ("sweetpea_post.v", r"assign res_record_second = second_cost_q & \{24\{second_valid_q\}\};",
            "assign res_record_second = second_cost_q;", 1)

EDITS = {
    # The first position loads 0 as it clears the flag, so the mask should
    # change nothing that leaves the block.
    "mask": [UNMASKED],
    # An equal cost loads the value that the second already holds.
    "compare": [
        ("sweetpea_post.v", r"\(\$signed\(cost_q\) < \$signed\(second_cost_q\)\)",
         "($signed(cost_q) <= $signed(second_cost_q))", 1),
    ],
    # A one-position tile's record then carries its own cost as the second.
    "leak": [
        UNMASKED,
        ("sweetpea_post.v", r"second_cost_q <= 24'd0;", "second_cost_q <= cost_q;", 1),
    ],
}

sources = sorted(glob.glob(os.path.join(args.source, "rtl", "*.v")))
bench = sorted(glob.glob(os.path.join(args.source, "tb", "*")) + glob.glob(os.path.join(args.source, "model", "*")))
if not sources or not bench:
    sys.exit(f"make_second_mutants: no patched sources under {args.source}, run make eco-src")
shutil.rmtree(args.out, ignore_errors=True)
os.makedirs(args.out)
for source in sources + bench:
    shutil.copy(source, args.out)

for name, pattern, replacement, count in EDITS[args.mutant]:
    target = os.path.join(args.out, name)
    with open(target) as file:
        text = file.read()
    text, found = re.subn(pattern, lambda match: replacement, text)
    if found != count:
        sys.exit(f"make_second_mutants: {name}: {found} matches of {pattern!r}, expected {count}")
    with open(target, "w") as file:
        file.write(text)
print(args.out)
