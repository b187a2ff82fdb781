#!/bin/sh
# Chain table with flops 700 and 701 of chain 3 swapped, a stale order that shifts as well as the right one
# Usage: make_scan_table_swapped.sh CHAINS OUT
set -e
if [ $# -ne 2 ]; then
    echo "usage: $0 CHAINS OUT" >&2
    exit 2
fi
chains=$1
bad=$2
mkdir -p "$(dirname "$bad")"

awk -F '\t' -v OFS='\t' '
    $1 == 3 && $3 == 700 { held = $4; next }
    $1 == 3 && $3 == 701 && held != "" { print $1, $2, 700, $4; print $1, $2, 701, held; swapped = 1; next }
    { print }
    END { if (!swapped) exit 1 }' "$chains" > "$bad"
echo "$bad"
