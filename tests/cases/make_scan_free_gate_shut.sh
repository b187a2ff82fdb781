#!/bin/sh
# Netlist copy whose always-open gate is enabled by the inverse of test_mode, so it shuts in scan capture
set -e
netlist=${1:-build/pnr/4_placed.v}
bad=${2:-build/sim-scan/bad/free_gate_shut.v}

mkdir -p "$(dirname "$bad")"
awk '
    /^ *wire / && !declared { print " wire bad_test_mode_n;"; declared = 1 }
    /^ *ICGx2_ASAP7_75t_[RLS]+ +\\u_gate_free\.u_icg / {
        print " INVx1_ASAP7_75t_R bad_test_mode_inv (.A(test_mode), .Y(bad_test_mode_n));"
        sub(/\.ENA\([^()]*\)/, ".ENA(bad_test_mode_n)")
        found = 1
    }
    { print }
    END { if (!found || !declared) exit 1 }' "$netlist" > "$bad"
echo "$bad"
