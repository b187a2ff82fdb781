#!/bin/sh
# Sign-off's functional table at FF cut off inside a slack row, beside links to its SPEFs
set -e
signoff=${1:-build/signoff/sweetpea}
bad=${2:-build/cases/gap_cut_table/signoff}
table=timing/func/FF/sta.tsv

rm -rf "$bad"
mkdir -p "$bad/parasitics" "$(dirname "$bad/$table")"
for corner in SS FF; do
    ln -s "$(realpath "$signoff/parasitics/$corner.spef")" "$bad/parasitics/$corner.spef"
done

# The 20,000th slack row stops in the middle of its slack.
awk -F '\t' '$1 == "slack" && ++count == 20000 { printf "%s\t%s\t%s\t%s\t%s", $1, $2, $3, $4, substr($5, 1, 4); cut = 1; exit }
    { print }
    END { if (!cut) exit 1 }' "$signoff/$table" > "$bad/$table"
echo "$bad/$table"
