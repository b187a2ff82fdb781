#!/bin/sh
# Grid DEF without the M9 VDD straps under bump A1 (x = 15, 25 and 35 um), which the bump map must refuse
set -e
grid=${1:-build/pnr/2_pdn.def}
bad=${2:-build/pwr/2_pdn_bare_a1.def}

mkdir -p "$(dirname "$bad")"
awk '/^SPECIALNETS/ { special = 1 }
     /^END SPECIALNETS/ { special = 0 }
     special && $1 == "-" { net = $2 }
     special && net == "VDD" && $1 == "NEW" && $2 == "M9" && $3 > 0 && ($8 == 15000 || $8 == 25000 || $8 == 35000) {
         removed++
         next
     }
     { print }
     END { if (removed != 3) exit 1 }' "$grid" > "$bad"
echo "$bad"
