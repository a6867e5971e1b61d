#!/usr/bin/env bash
# =============================================================================
# run_phy_defaults.sh
# Top-level PHY reset and wait at rdp_top's counts
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/tb/phy-defaults
mkdir -p "$out"
: > "$out/no_misses.txt"
start=$(date +%s)

TB_OUT=$out TB_CASES=tests/cases/phy_defaults TB_DEFINES=+define+RDP_PHY_DEFAULTS \
    TB_KNOWN_MISSES=$out/no_misses.txt TB_WALL_LIMIT=${TB_WALL_LIMIT:-3600} \
    bash tests/top/run.sh phy_defaults > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"

# Simulated time from the case's last report line, in ps
log=$out/test/cases/phy_defaults/sim.log
seconds=$(( $(date +%s) - start ))
end_ps=$(grep -E '^\[[0-9]+\] [0-9]+ transmit frames' "$log" 2>/dev/null | tail -n 1 | sed -E 's/^\[([0-9]+)\].*/\1/')
low=$(sed -nE 's/.*eth_rst_n rose ([0-9]+) ctrl cycles.*/\1/p' "$log" 2>/dev/null | tail -n 1)
wait=$(sed -nE 's/.*PHY wait ends ([0-9]+) ctrl cycles.*/\1/p' "$log" 2>/dev/null | tail -n 1)

if [ $status -ne 0 ] || [ -z "$end_ps" ] || [ -z "$low" ] || [ -z "$wait" ]; then
    echo "FAIL  phy_defaults, exit $status, see $out/run.log"
    exit 1
fi
echo "phy_defaults: eth_rst_n low $low and wait $wait ctrl cycles, $(awk -v t="$end_ps" 'BEGIN { printf "%.3f", t / 1e9 }') ms simulated in $seconds s"
