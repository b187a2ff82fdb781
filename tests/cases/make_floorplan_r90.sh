#!/bin/sh
# Placed layout with one line bank turned to R90, which the floorplan check must refuse
# Usage: make_floorplan_r90.sh PLACED_DEF OUT
set -e
if [ $# -ne 2 ]; then
    echo "usage: $0 PLACED_DEF OUT" >&2
    echo "The output path is required, so that the bad layout never lands among the layout's results." >&2
    exit 2
fi
placed=$1
bad=$2
mkdir -p "$(dirname "$bad")"

awk '!done && /u_line_banks/ && / fakeram_256x64 / {
         if (sub(/\) (N|FN|S|FS) /, ") E ")) done = 1
     }
     { print }
     END { if (!done) exit 1 }' "$placed" > "$bad"
echo "$bad"
