#!/usr/bin/env bash
# =============================================================================
# run.sh
# Engine testbench against the model for one variant
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

case "${1:-}" in
    0|test)      variant=0; geometry=test ;;
    1|forward)   variant=1; geometry=forward ;;
    2|proximity) variant=2; geometry=proximity ;;
    *) echo "usage: $0 test|forward|proximity" >&2; exit 2 ;;
esac

build=build/engine/tb_$geometry
mkdir -p "$build"
mapfile -t engine < <(grep -v '^\s*#' rtl/engine.f | sed '/^\s*$/d')

# ENGINE_DSP_MODEL=1 simulates the multipliers as MULT18X18D cells
dsp=()
if [ "${ENGINE_DSP_MODEL:-0}" = 1 ]; then
    build=${build}_dsp
    mkdir -p "$build"
    dsp=(-DRDP_DSP_MODEL --timescale 1ns/1ps -Wno-PINMISSING sim/ecp5/MULT18X18D.v)
fi

# ENGINE_FAULT=gated or reset_write plants a fault in the strobes the
# testbench sees, for its self-test
fault=()
if [ -n "${ENGINE_FAULT:-}" ]; then
    build=${build}_fault_$ENGINE_FAULT
    mkdir -p "$build"
    fault=(-DENGINE_FAULT_${ENGINE_FAULT^^})
fi

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Werror-USERFATAL "${dsp[@]}" "${fault[@]}" \
    +define+RDP_VARIANT=$variant --top-module tb_engine -Mdir "$build/obj" \
    tests/engine/tb_engine.sv "${engine[@]}" > "$build/verilator.log" 2>&1 \
    || { tail -n 30 "$build/verilator.log"; exit 1; }

cases=(targets dense overrange calibration identity halves commit reset ctrl meet profile profile_bins
       detect_tests detect_plateau detect_wrap detect_targets detect_clutter detect_full
       detect_registers detect_cut)
[ -n "${ENGINE_CASES:-}" ] && read -ra cases <<< "$ENGINE_CASES"

export PYTHONPATH=$PWD/model
failed=0
for case_name in "${cases[@]}"; do
    python3 tests/engine/check_engine.py --geometry "$geometry" --case "$case_name" \
        --sim "$build/obj/Vtb_engine" --work "$build/$case_name" || failed=1
done
exit $failed
