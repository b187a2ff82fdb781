#!/bin/sh
# Idle-power check run with its windows swapped, and again with no activity files; both must fail
# Usage: make_idle_power_swapped.sh [NETLIST] [OUT], with IDLE_MAKEFILES naming the make files
# that hold the idle-power rule where the Makefile alone does not.
netlist=${1:-build/pnr/4_placed.v}
out=${2:-build/idle/cases}
make_idle="make --no-print-directory ${IDLE_MAKEFILES:-} idle-power POWER_NETLIST=$netlist"
status=0
mkdir -p "$out"

# the peak window measured as idle
rm -rf "$out/swapped"
if $make_idle IDLE_OUT="$out/swapped" \
        IDLE_ARGS="--peak idle_start_ns:idle_end_ns --idle peak_start_ns:peak_end_ns" > "$out/swapped.log" 2>&1; then
    echo "swapped windows: the check passed, see $out/swapped.log"
    status=1
elif grep -E "^idle( / peak)? standard-cell power: .*: FAIL" "$out/swapped.log"; then
    :
else
    echo "swapped windows: the check failed before the ratio, see $out/swapped.log"
    status=1
fi

# the workload log of that run, without its activity files
rm -rf "$out/missing"
mkdir -p "$out/missing"
cp "$out/swapped/workload.log" "$out/missing/" || status=1
if $make_idle IDLE_OUT="$out/missing" IDLE_ARGS="--skip-simulation" > "$out/missing.log" 2>&1; then
    echo "missing activity: the check passed, see $out/missing.log"
    status=1
elif grep "^idle power: FAIL: activity file missing" "$out/missing.log"; then
    :
else
    echo "missing activity: the check failed for another reason, see $out/missing.log"
    status=1
fi
exit $status
