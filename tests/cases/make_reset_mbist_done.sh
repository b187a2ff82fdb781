#!/bin/sh
# Copy of the RTL in which the self-test's done flag loses its reset, which the reset check must refuse
set -e
bad=${1:-build/sim-reset/bad/rtl_mbist_done}

rm -rf "$bad"
mkdir -p "$bad"
cp rtl/*.v "$bad"
sed -i "/^ *done_q *<= 1'b0;/d" "$bad/sweetpea_mbist.v"
if cmp -s rtl/sweetpea_mbist.v "$bad/sweetpea_mbist.v"; then
    echo "no reset of done_q found in rtl/sweetpea_mbist.v" >&2
    exit 1
fi
echo "$bad"
