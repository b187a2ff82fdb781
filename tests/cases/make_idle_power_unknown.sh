#!/bin/sh
# Idle-power check run with the cells starting unknown instead of at random levels; it must refuse the unknown share
# Usage: make_idle_power_unknown.sh [NETLIST] [OUT], with IDLE_MAKEFILES naming the make files
# that hold the idle-power rule where the Makefile alone does not.
netlist=${1:-build/pnr/4_placed.v}
out=${2:-build/idle/cases}
mkdir -p "$out"
rm -rf "$out/unknown"

if make --no-print-directory ${IDLE_MAKEFILES:-} idle-power POWER_NETLIST="$netlist" IDLE_OUT="$out/unknown" \
        IDLE_ARGS="--start ''" > "$out/unknown.log" 2>&1; then
    echo "unknown start: the check passed, see $out/unknown.log"
    exit 1
fi
if ! grep -E "^idle power: FAIL: peak window: [0-9.]+% of net time unknown" "$out/unknown.log"; then
    echo "unknown start: the check failed for another reason, see $out/unknown.log"
    exit 1
fi
