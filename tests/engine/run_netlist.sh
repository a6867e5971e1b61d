#!/usr/bin/env bash
# =============================================================================
# run_netlist.sh
# Engine testbench on the elaborated Yosys netlist
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

case "${1:-test}" in
    0|test)      variant=0; geometry=test ;;
    1|forward)   variant=1; geometry=forward ;;
    2|proximity) variant=2; geometry=proximity ;;
    *) echo "usage: $0 [test|forward|proximity]" >&2; exit 2 ;;
esac

build=build/engine/netlist_$geometry
mkdir -p "$build"
mapfile -t engine < <(grep -v '^\s*#' rtl/engine.f | sed '/^\s*$/d')

# The netlist keeps memories as arrays, so no cell library is needed
yosys -p "read_slang -D RDP_VARIANT=$variant ${engine[*]} --top rdp_engine; hierarchy -top rdp_engine; \
          proc; flatten; opt -fast; memory -nomap; opt_clean; rename rdp_engine rdp_engine_netlist; \
          write_verilog -noattr $build/rdp_engine_netlist.v" \
    > "$build/yosys.log" 2>&1 || { tail -n 30 "$build/yosys.log"; exit 1; }

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Werror-USERFATAL -DNETLIST \
    +define+RDP_VARIANT=$variant --top-module tb_engine -Mdir "$build/obj" \
    --timescale 1ns/1ps -Wno-PINMISSING sim/ecp5/MULT18X18D.v \
    tests/engine/tb_engine.sv "$build/rdp_engine_netlist.v" > "$build/verilator.log" 2>&1 \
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
