#!/bin/sh
# Placed layout with the first inferred clock gate moved to the die centre, as a clock-tree
# stage that gathers every gate would leave it, which the floorplan check must refuse
set -e
placed=${1:-build/pnr/4_placed.def}
bad=${2:-${TMPDIR:-/tmp}/4_placed_gate_far.def}

awk '/^DIEAREA/ { centre_x = int(($3 + $7) / 2); centre_y = int(($4 + $8) / 2) }
     /^COMPONENTS / { inside = 1 }
     /^END COMPONENTS/ { inside = 0 }
     inside && !moved && /^ *- / && $3 ~ /^ICG/ && $2 !~ /\.u_icg$/ {
         sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( " centre_x " " centre_y " )")
         moved = 1
     }
     { print }
     END { if (!moved) exit 1 }' "$placed" > "$bad"
echo "$bad"
