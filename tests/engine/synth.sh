#!/usr/bin/env bash
# =============================================================================
# synth.sh
# Engine synthesis of one variant and its netlist checks
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

case "${1:-}" in
    0|test)      variant=0; geometry=test;      multipliers=80 ;;
    1|forward)   variant=1; geometry=forward;   multipliers=112 ;;
    2|proximity) variant=2; geometry=proximity; multipliers=112 ;;
    *) echo "usage: $0 test|forward|proximity" >&2; exit 2 ;;
esac

build=build/engine/synth_$geometry
mkdir -p "$build"
mapfile -t engine < <(grep -v '^\s*#' rtl/engine.f | sed '/^\s*$/d')

yosys -p "read_slang -D RDP_VARIANT=$variant ${engine[*]} --top rdp_engine; \
          synth_ecp5 -nowidelut -top rdp_engine -json $build/rdp_engine.json" \
    > "$build/yosys.log" 2>&1 || { tail -n 30 "$build/yosys.log"; exit 1; }

python3 tests/engine/check_netlist.py "$build/rdp_engine.json" --multipliers $multipliers --tables --profile \
    --detector
