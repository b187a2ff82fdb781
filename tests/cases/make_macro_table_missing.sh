#!/bin/sh
# Routed layout with the second result bank taken out, which the macro table must refuse
set -e
routed=${1:-build/pnr/6_final.def}
bad=${2:-build/cases/macro_table_missing/6_final_nine_macros.def}

mkdir -p "$(dirname "$bad")"
awk '/^COMPONENTS [0-9]+ ;/ { $2 = $2 - 1 }
     !done && /u_result\.g_bank\\\[1\\\]/ && / fakeram_256x64 / { done = 1; next }
     { print }
     END { if (!done) exit 1 }' "$routed" > "$bad"
echo "$bad"
