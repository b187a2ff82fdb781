#!/bin/sh
# Floorplan with a quarter of its cells doubled, as if the netlist grew after the outline was sized,
# which the floorplan check must refuse for its starting utilization
set -e
floorplan=${1:-build/pnr/1_floorplan.def}
bad=${2:-${TMPDIR:-/tmp}/1_floorplan_grown.def}

awk '/^COMPONENTS / { inside = 1 }
     /^END COMPONENTS/ { inside = 0 }
     { print }
     inside && /^ *- / && $3 !~ /^(TAPCELL|fakeram)/ && ++cells % 4 == 0 {
         line = $0
         sub(/^ *- [^ ]+/, "    - grown_" cells, line)
         print line
         extra++
     }
     END { if (extra == 0) exit 1 }' "$floorplan" > "$bad"
echo "$bad"
