#!/bin/sh
# Chain table with the last flop of chain 0 listed at the end of chain 1, which the scan shift check must refuse
set -e
chains=${1:-build/pnr/scan_chains.tsv}
bad=${2:-build/sim-scan/bad/moved_row.tsv}
mkdir -p "$(dirname "$bad")"

awk -F '\t' -v OFS='\t' '
    NR == FNR && /^#/ { next }
    NR == FNR { if ($1 == 0) { last0 = FNR; moved = $4 } if ($1 == 1) { last1 = FNR; end1 = $3 } next }
    FNR == last0 { next }
    { print }
    FNR == last1 { print 1, "clk", end1 + 1, moved }
    END { if (!last0 || !last1) exit 1 }' "$chains" "$chains" > "$bad"
echo "$bad"
