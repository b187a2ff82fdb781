#!/bin/sh
# Placed layout whose die is a tenth wider than 4:3, which the floorplan check must refuse for its outline
set -e
placed=${1:-build/pnr/4_placed.def}
bad=${2:-${TMPDIR:-/tmp}/4_placed_wide.def}

awk '!done && /^DIEAREA / {
         $7 = int($7 * 1.1)
         done = 1
     }
     { print }
     END { if (!done) exit 1 }' "$placed" > "$bad"
echo "$bad"
