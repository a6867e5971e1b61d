#!/usr/bin/env bash
# =============================================================================
# run.sh
# Scheduler and output handshake block testbench runs
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/../../.."

# SCHED_RTL names another checkout to run the same tests against its RTL.
rtl=${SCHED_RTL:-.}
out=build/sched/tb
mkdir -p "$out"

tests=(read_rate stale_number proc_reset_queue slot_reset ack_race pending_release output_busy
       restart_zero restart_older repeat_once stale_apart candidate_cleared restart_proc_reset
       restart_link_gap chirp_zero_sweep chirp_zero_pending)
if [ $# -gt 0 ]; then
    tests=("$@")
fi

sources=(
    sim/ecp5/ODDRX1F.v
    sim/ecp5/IDDRX1F.v
    sim/ecp5/DELAYG.v
    sim/ecp5/PDPW16KD.v
    "$rtl"/rtl/common/rdp_cdc.sv
    "$rtl"/rtl/shell/link/rdp_frame_sched.sv
    "$rtl"/rtl/shell/eth/rdp_eth_crc32.sv
    "$rtl"/rtl/shell/eth/rdp_eth_ebr.sv
    "$rtl"/rtl/shell/eth/rdp_eth_buffers.sv
    "$rtl"/rtl/shell/eth/rdp_eth_framer.sv
    "$rtl"/rtl/shell/eth/rdp_eth_tx_mac.sv
    "$rtl"/rtl/shell/eth/rdp_eth_rx.sv
    "$rtl"/rtl/shell/eth/rdp_ethernet.sv
    tests/shell/sched/tb_sched.sv
)

if ! iverilog -g2012 -o "$out/tb.vvp" -s tb_sched "${sources[@]}" > "$out/build.log" 2>&1; then
    grep -v sorry "$out/build.log"
    echo "FAIL  build"
    echo "0 passed, ${#tests[@]} failed"
    exit 1
fi

# -----------------------------------------------------------------------------
# Runs, two at a time
# -----------------------------------------------------------------------------

printf '%s\n' "${tests[@]}" | xargs -P 2 -I{} sh -c "timeout 600 vvp -n $out/tb.vvp +TEST={} > $out/{}.log 2>&1"

passed=0
failed=0
for test in "${tests[@]}"; do
    if grep -q "^RESULT PASS $test\$" "$out/$test.log" 2>/dev/null; then
        passed=$((passed + 1))
        echo "pass  $test"
    else
        failed=$((failed + 1))
        echo "FAIL  $test"
        grep -E "ERROR|RESULT" "$out/$test.log" 2>/dev/null | head -n 12
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
