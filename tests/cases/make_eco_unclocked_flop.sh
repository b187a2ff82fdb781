#!/bin/sh
# ECO edit list whose first new bit on an existing gate is left without a clock
# usage: make_eco_unclocked_flop.sh EDITS OUT_DIR
set -e
test $# -eq 2 || { echo "usage: $0 EDITS OUT_DIR" >&2; exit 2; }
mkdir -p "$2"
cp "$1" "$2/eco_edits.tcl"
echo 'set eco_joins [lrange $eco_joins 1 end]' >> "$2/eco_edits.tcl"
echo "unclocked flop: $2/eco_edits.tcl"
