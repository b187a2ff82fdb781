#!/bin/sh
# Chain table whose chain 3 ends on a synchronizer's first stage in place of its own last flop
set -e
chains=${1:-build/pnr/scan_chains.tsv}
bad=${2:-build/pnr/scan_chains_synchronizer.tsv}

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
