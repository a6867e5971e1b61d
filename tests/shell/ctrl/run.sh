#!/usr/bin/env bash
# ============================================================================
# run.sh
# Control block lint, elaboration and testbenches
# ============================================================================
#
# CTRL_RTL_DIR selects another copy of rtl/, for example a deliberately
# broken one. Its results go next to it. CTRL_SHORT_PHY=1 runs tb_ctrl with
# a PHY reset and wait of 200,000 and 5,000 ctrl cycles instead of the
# defaults.

set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
TESTS=$ROOT/tests/shell/ctrl
RTL=${CTRL_RTL_DIR:-$ROOT/rtl}
OUT=$ROOT/build/ctrl/run
if [ -n "${CTRL_RTL_DIR:-}" ]; then
    OUT=$(dirname "$RTL")/run
fi
mkdir -p "$OUT"

CTRL=("$RTL/common/rdp_cdc.sv" "$RTL/shell/rdp_resets.sv" "$RTL/shell/ctrl/rdp_clock_watch.sv"
      "$RTL/shell/ctrl/rdp_event_sync.sv" "$RTL/shell/ctrl/rdp_spi_target.sv"
      "$RTL/shell/ctrl/rdp_reg_bridge.sv" "$RTL/shell/ctrl/rdp_reg_endpoint.sv" "$RTL/shell/ctrl/rdp_mdio.sv"
      "$RTL/shell/ctrl/rdp_ctrl.sv")
CLOCKS=("$ROOT/sim/ecp5/EHXPLLL.v" "$RTL/shell/rdp_clocks.sv")

passed=0
failed=0

step() {
    local name=$1; shift
    if "$@" > "$OUT/$name.log" 2>&1; then
        passed=$((passed + 1)); echo "pass  $name"
    else
        failed=$((failed + 1)); echo "FAIL  $name"; tail -n 20 "$OUT/$name.log"
    fi
}

# A testbench adds its own counts. A run without the summary line fails.
bench() {
    local name=$1; shift
    "$@" > "$OUT/$name.log" 2>&1
    local summary
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$OUT/$name.log" | tail -n 1)
    grep -E '^(FAIL|note) ' "$OUT/$name.log"
    if [ -z "$summary" ]; then
        failed=$((failed + 1)); echo "FAIL  $name: no summary"; tail -n 20 "$OUT/$name.log"
        return
    fi
    passed=$((passed + ${summary%% passed*}))
    local misses=${summary#*passed, }
    failed=$((failed + ${misses%% failed}))
    echo "$name: $summary"
}

# ----------------------------------------------------------------------------
# Lint and elaboration
# ----------------------------------------------------------------------------

# Verilator exits with an error on any warning under -Wall

step verilator_ctrl verilator --lint-only -Wall --top-module rdp_ctrl "$TESTS/lint.vlt" "${CTRL[@]}"
step verilator_clocks verilator --lint-only -Wall --top-module rdp_clocks "$TESTS/lint.vlt" \
    "${CLOCKS[@]}"

cells=$(yosys-config --datdir)/ecp5
for top in rdp_ctrl rdp_resets rdp_clocks; do
    step "yosys_$top" yosys -q -p "read_slang -v $cells/cells_sim.v -v $cells/cells_bb.v \
        --allow-lib-module-redef --suppress-warnings $cells/* --top $top ${CTRL[*]} $RTL/shell/rdp_clocks.sv; \
        hierarchy -check -top $top"
done

# ----------------------------------------------------------------------------
# Testbenches
# ----------------------------------------------------------------------------

defines=()
if [ -n "${CTRL_SHORT_PHY:-}" ]; then
    defines=(-DSHORT_PHY_COUNTS)
fi

step icarus_ctrl iverilog -g2012 "${defines[@]}" -o "$OUT/tb_ctrl.vvp" -s tb_ctrl "${CTRL[@]}" "$TESTS/tb_ctrl.sv"
step icarus_clocks iverilog -g2012 -o "$OUT/tb_clocks.vvp" -s tb_clocks "${CLOCKS[@]}" "$TESTS/tb_clocks.sv"
step icarus_reg_bridge iverilog -g2012 -o "$OUT/tb_reg_bridge.vvp" -s tb_reg_bridge "${CTRL[@]}" \
    "$TESTS/tb_reg_bridge.sv"
step icarus_handshake iverilog -g2012 -o "$OUT/tb_handshake.vvp" -s tb_handshake "$RTL/common/rdp_cdc.sv" \
    "$TESTS/tb_handshake.sv"

bench tb_reg_bridge vvp -n "$OUT/tb_reg_bridge.vvp"
bench tb_handshake vvp -n "$OUT/tb_handshake.vvp"
bench tb_ctrl vvp -n "$OUT/tb_ctrl.vvp"
bench tb_clocks vvp -n "$OUT/tb_clocks.vvp"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
