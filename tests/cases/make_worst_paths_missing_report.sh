#!/bin/sh
# A sign-off run whose hold report of shift at FF is gone, beside links to the rest of its timing results
set -e
signoff=${1:-build/signoff/sweetpea}
bad=${2:-build/cases/worst_paths_missing_report/signoff}

rm -rf "$bad"
mkdir -p "$bad"
cp "$signoff/report.json" "$bad/report.json"
cp -rs "$(realpath "$signoff/timing")" "$bad/timing"
test -e "$bad/timing/shift/FF/hold.rpt"
rm "$bad/timing/shift/FF/hold.rpt"
echo "$bad"
