#!/bin/sh
# Pin table without the clock's row, which the floorplan must refuse rather than
# leave the port without a pin
set -e
table=${1:-flow/pin_places.tsv}
bad=${2:-${TMPDIR:-/tmp}/pin_places_missing.tsv}

mkdir -p "$(dirname "$bad")"
grep -v '^clk	' "$table" > "$bad"
test "$(wc -l < "$bad")" -lt "$(wc -l < "$table")"
echo "$bad"
