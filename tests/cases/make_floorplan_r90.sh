#!/bin/sh
# Placed layout with one line bank turned to R90, which the floorplan check must refuse
set -e
placed=${1:-build/pnr/4_placed.def}
bad=${2:-build/pnr/4_placed_r90.def}

awk '!done && /u_line_banks/ && / fakeram_256x64 / {
         if (sub(/\) (N|FN|S|FS) /, ") E ")) done = 1
     }
     { print }
     END { if (!done) exit 1 }' "$placed" > "$bad"
echo "$bad"
