#!/bin/sh
# Final layout with one inferred clock gate moved 40 um west, away from the flops that it reaches
# through the clock tree, which the floorplan check must refuse on a final layout too
set -e
final=${1:-build/eco/pnr/6_final.def}
bad=${2:-${TMPDIR:-/tmp}/6_final_gate_far.def}
gate=${3:-eco_clockgate_0}

awk -v gate="$gate" '
     /^UNITS DISTANCE MICRONS/ { shift = 40 * $4 }
     /^COMPONENTS / { inside = 1 }
     /^END COMPONENTS/ { inside = 0 }
     inside && !moved && $1 == "-" && $2 == gate && match($0, /\( -?[0-9]+ -?[0-9]+ \)/) {
         split(substr($0, RSTART + 2, RLENGTH - 4), place, " ")
         $0 = substr($0, 1, RSTART - 1) "( " place[1] - shift " " place[2] " )" substr($0, RSTART + RLENGTH)
         moved = 1
     }
     { print }
     END { if (!moved || !shift) exit 1 }' "$final" > "$bad"
echo "$bad"
