#!/bin/sh
# Netlist with every third LVT or RVT cell swapped for its SLVT twin, which the flavour check must refuse
set -e
netlist=${1:-build/pnr/6_final.v}
bad=${2:-build/vt/slvt_heavy.v}

mkdir -p "$(dirname "$bad")"
awk '/^[ \t]*[A-Za-z0-9_]+_ASAP7_75t_[LR][ \t]/ && !/^[ \t]*(TAPCELL|FILLER|DECAP)/ {
         if (++cells % 3 == 0) sub(/_ASAP7_75t_[LR][ \t]/, "_ASAP7_75t_SL ")
     }
     { print }
     END { if (cells == 0) exit 1 }' "$netlist" > "$bad"
echo "$bad"
