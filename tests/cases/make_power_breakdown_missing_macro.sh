#!/bin/sh
# Sign-off's instance table with one SRAM left out, whose parts no longer add up to its totals
set -e
source=${1:-build/signoff/sweetpea/power/instances.tsv}
bad=${2:-build/power/bad/instances.tsv}

mkdir -p "$(dirname "$bad")"
line=$(grep -n -m1 "	fakeram_256x64	" "$source" | cut -d: -f1)
if [ -z "$line" ]; then
    echo "no fakeram_256x64 row in $source" >&2
    exit 1
fi
sed "${line}d" "$source" > "$bad"
echo "$bad"
