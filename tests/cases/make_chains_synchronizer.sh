#!/bin/sh
# Chain table whose chain 3 ends on a synchronizer's first stage in place of its own last flop
# Usage: make_chains_synchronizer.sh CHAINS OUT
set -e
if [ $# -ne 2 ]; then
    echo "usage: $0 CHAINS OUT" >&2
    echo "The output path is required, so that the bad table never lands among the layout's results." >&2
    exit 2
fi
chains=$1
bad=$2
mkdir -p "$(dirname "$bad")"

awk -F '\t' 'BEGIN { OFS = "\t" }
     $1 == 3 { last = NR }
     { line[NR] = $0 }
     END {
         if (!last) exit 1
         for (i = 1; i <= NR; i++) {
             if (i == last) {
                 split(line[i], field, "\t")
                 print field[1], field[2], field[3], "u_regs.u_req_sync.meta_q$_DFF_P_"
             } else {
                 print line[i]
             }
         }
     }' "$chains" > "$bad"
echo "$bad"
