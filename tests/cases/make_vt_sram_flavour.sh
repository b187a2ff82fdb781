#!/bin/sh
# Netlist with every tenth LVT logic cell in the kit's SRAM flavour, which the mix must refuse
set -e
netlist=${1:-build/pnr/6_final.v}
bad=${2:-build/vt/sram_flavour.v}

mkdir -p "$(dirname "$bad")"
awk '/^[ \t]*[A-Za-z0-9_]+_ASAP7_75t_L[ \t]/ && !/^[ \t]*(TAPCELL|FILLER|DECAP)/ {
         if (++cells % 10 == 0) sub(/_ASAP7_75t_L/, "_ASAP7_75t_SRAM")
     }
     { print }
     END { if (cells == 0) exit 1 }' "$netlist" > "$bad"
echo "$bad"
