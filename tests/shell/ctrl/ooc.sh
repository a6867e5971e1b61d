#!/usr/bin/env bash
# ============================================================================
# ooc.sh
# Out-of-context synthesis and timing of rdp_ctrl
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/ctrl/ooc
mkdir -p "$out"
sources=(rtl/common/rdp_cdc.sv rtl/shell/ctrl/rdp_clock_watch.sv rtl/shell/ctrl/rdp_event_sync.sv
         rtl/shell/ctrl/rdp_spi_target.sv rtl/shell/ctrl/rdp_reg_bridge.sv rtl/shell/ctrl/rdp_reg_endpoint.sv
         rtl/shell/ctrl/rdp_mdio.sv rtl/shell/ctrl/rdp_ctrl.sv)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

yosys -p "read_slang ${sources[*]} --top rdp_ctrl;
          synth_ecp5 -nowidelut -top rdp_ctrl -json $out/rdp_ctrl.json;
          tee -o $out/stat.txt stat" > "$out/synth.log"

# ----------------------------------------------------------------------------
# Place and route, ctrl at 70 MHz and the domain endpoints above their clocks
# ----------------------------------------------------------------------------

cat > "$out/clocks.py" <<'PY'
ctx.addClock("clk", 70)
ctx.addClock("proc_clk", 150)
ctx.addClock("link_sclk", 160)
ctx.addClock("tx_clk", 165)
ctx.addClock("rx_clk", 165)
PY

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --threads 2 --seed 1 \
    --json "$out/rdp_ctrl.json" --pre-pack "$out/clocks.py" \
    --report "$out/report.json" > "$out/pnr.log" 2>&1 || true

grep -E 'Max frequency for clock' "$out/pnr.log" | tail -n 5
grep -E '^\s+[0-9]+\s+(LUT4|TRELLIS_FF|CCU2C|DP16KD|TRELLIS_RAMW|TRELLIS_DPR16X4)' "$out/stat.txt" || true
grep -q 'Max frequency for clock' "$out/pnr.log"
! grep -q 'FAIL at' "$out/pnr.log"
