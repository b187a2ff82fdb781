#!/usr/bin/env python3
"""Copy of the ECO's SPEF with every resistance and capacitance scaled, for the recovery stage to refuse.

Lighter wires (0.9) let the stage spend slack that its own extraction then takes back, so the
check on the new extraction fails. Heavier wires (1.5) put the ECO's layout under the setup
target before any swap."""

import sys

source = sys.argv[1] if len(sys.argv) > 1 else "build/pnr/5_3_eco.spef"
bad = sys.argv[2] if len(sys.argv) > 2 else "build/pnr-bad/5_3_eco.spef"
factor = float(sys.argv[3]) if len(sys.argv) > 3 else 0.9

scaled = 0
section = None
with open(source) as reader, open(bad, "w") as writer:
    for line in reader:
        words = line.split()
        if words and words[0].startswith("*"):
            section = words[0]
            if section == "*D_NET" and len(words) == 3:
                words[2] = f"{float(words[2]) * factor:.6g}"
                line = " ".join(words) + "\n"
        elif section in ("*CAP", "*RES") and len(words) >= 3:
            words[-1] = f"{float(words[-1]) * factor:.6g}"
            line = " ".join(words) + "\n"
            scaled += 1
        writer.write(line)
if scaled == 0:
    sys.exit(f"no resistance or capacitance found in {source}")
print(f"{bad}: {scaled} values scaled by {factor}")
