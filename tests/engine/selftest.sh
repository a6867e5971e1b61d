#!/usr/bin/env bash
# =============================================================================
# selftest.sh
# Planted faults that the engine testbench must catch
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

root=build/engine/selftest
rm -rf "$root"
mkdir -p "$root"
missed=0

# A fault counts as caught when its case fails with the expected message
# A copy of the tree in which a fault is planted in the RTL
copy_tree() {
    copy=$root/$1
    mkdir -p "$copy/tests"
    cp -r rtl sim model "$copy/"
    cp -r tests/engine "$copy/tests/"
}

# Runs the cases on the planted copy and judges them; the fault counts as
# planted only if one of the named RTL files differs from the tree's
judge_copy() {
    local fault=$1 cases=$2 pattern=$3 file log
    shift 3
    for file in "$@"; do
        if ! cmp -s "$file" "$copy/$file"; then
            log=$root/$fault.log
            ENGINE_CASES=$cases bash "$copy/tests/engine/run.sh" test > "$log" 2>&1 || true
            mkdir -p "${log%.log}"
            cp "$copy/build/engine/tb_test/$cases/sim.log" "${log%.log}/" 2>/dev/null || true
            judge "$fault" "$pattern" "$log"
            return
        fi
    done
    echo "MISSED $fault: the fault could not be planted in $*"
    missed=$((missed + 1))
}

judge() {
    local fault=$1 pattern=$2 log=$3
    if grep -q '^pass ' "$log" || ! grep -q '^FAIL ' "$log"; then
        echo "MISSED $fault: the case passes"
        missed=$((missed + 1))
    elif ! grep -rqE "$pattern" "$log" "${log%.log}"; then
        echo "MISSED $fault: the case fails without '$pattern'"
        missed=$((missed + 1))
    else
        echo "caught $fault"
    fi
}

# The unplanted design must pass the cases that judge the faults
if ! ENGINE_CASES="targets calibration halves commit ctrl meet profile profile_bins detect_tests detect_plateau detect_wrap detect_clutter" \
        bash tests/engine/run.sh test > "$root/baseline.log" 2>&1; then
    cat "$root/baseline.log"
    echo "baseline fails, so no fault can be judged"
    exit 1
fi

# -----------------------------------------------------------------------------
# Strobes as the testbench sees them
# -----------------------------------------------------------------------------

# gated: the strobes gated by the proc reset without a register, as before
# reset_write: each strobe of the first reset cycle repeated in the second
for fault in gated reset_write; do
    log=$root/$fault.log
    ENGINE_FAULT=$fault ENGINE_CASES=targets bash tests/engine/run.sh test > "$log" 2>&1 || true
    mkdir -p "${log%.log}"
    cp build/engine/tb_test_fault_$fault/targets/sim.log "${log%.log}/" 2>/dev/null || true
    case $fault in
        gated)       judge $fault 'strobe change between clock edges' "$log" ;;
        reset_write) judge $fault 'ERROR proc reset cycle 2' "$log" ;;
    esac
done

# -----------------------------------------------------------------------------
# Coefficient table read one position late, in a copy of the RTL
# -----------------------------------------------------------------------------

# One more register behind each lane's table RAM multiplies every value by
# the entry of the position before it
copy_tree table_late
lane=$copy/rtl/engine/rdp_lane.sv
sed -i -e 's/^\( *logic \[33:0\] *table_read, table_out\);/\1, table_late;/' \
       -e 's/^\( *\)table_out  <= table_read;/\1table_late <= table_read;\n\1table_out  <= table_late;/' "$lane"
if ! grep -q 'table_out  <= table_late;' "$lane" || ! grep -q 'table_out, table_late;' "$lane"; then
    echo "MISSED table_late: the fault could not be planted in rdp_lane.sv"
    missed=$((missed + 1))
else
    log=$root/table_late.log
    ENGINE_CASES=calibration bash "$copy/tests/engine/run.sh" test > "$log" 2>&1 || true
    judge table_late 'cube words: [0-9]+ of' "$log"
fi

# -----------------------------------------------------------------------------
# Table entries rounded at exact halves other than up, in a copy of the RTL
# -----------------------------------------------------------------------------

# R_14 rounds an exact half up, so either fault gives an entry one LSB low.
# round_away: negative halves rounded away from zero
# round_down: every half rounded down
for fault in round_away round_down; do
    copy_tree $fault
    build_rtl=$copy/rtl/engine/rdp_cal_build.sv
    case $fault in
        round_away) sed -i -E "s/^( *sum_[cd] <= )(.*) \+ 34'sd8192;/\1\2 + ((\2) < 0 ? 34'sd8191 : 34'sd8192);/" "$build_rtl" ;;
        round_down) sed -i -E "s/^( *sum_[cd] <= .*) \+ 34'sd8192;/\1 + 34'sd8191;/" "$build_rtl" ;;
    esac
    if [ "$(grep -c "34'sd8191" "$build_rtl")" != 2 ]; then
        echo "MISSED $fault: the fault could not be planted in rdp_cal_build.sv"
        missed=$((missed + 1))
        continue
    fi
    log=$root/$fault.log
    ENGINE_CASES=halves bash "$copy/tests/engine/run.sh" test > "$log" 2>&1 || true
    judge $fault 'halves: cube words: [0-9]+ of' "$log"
done

# -----------------------------------------------------------------------------
# Pending factors and the build's page, in a copy of the RTL
# -----------------------------------------------------------------------------

# Factor reads return zero, so these faults show only in the passes built
# from the pending factors.
# factor_keep: the ctrl reset leaves the pending factors as they were
# factor_alias: a refused write beyond the last channel still lands in the
# pending factor of its low address bits
# build_active: the build writes the active page, which only the pass that
# runs beside the build can show
for fault in factor_keep factor_alias build_active; do
    copy_tree $fault
    engine=$copy/rtl/engine/rdp_engine.sv
    case $fault in
        factor_keep)
            sed -i 's/^\( *\)factor_pending\[v\] <= FACTOR_RESET;/\1;/' "$engine"
            cases=ctrl pattern='(single_after_build|plain_after_table): cube words: [0-9]+ of' ;;
        factor_alias)
            sed -i 's/^\( *\)if (factor_we) begin$/\1if (access_write \&\& access_addr[9:4] == ADDR_FACTOR[9:4] \&\& !factor_we)\n\1    factor_pending[factor_index] <= access_wdata;\n\n&/' "$engine"
            cases=commit pattern='after_refused: cube words: [0-9]+ of' ;;
        build_active)
            sed -i 's/^\( *\.page *\)(!table_page),/\1(table_page),/' "$engine"
            cases=meet pattern='during: cube words: [0-9]+ of' ;;
    esac
    judge_copy $fault $cases "$pattern" rtl/engine/rdp_engine.sv
done

# -----------------------------------------------------------------------------
# Threshold profile, in a copy of the RTL
# -----------------------------------------------------------------------------

# profile_swap: each range bin of a pair takes its neighbour's entry
# profile_late: the entries are read in the pair's last round, too late for
# its first check
# profile_unguarded: a profile write after a commit lands in the page whose
# swap is pending, though it is still refused
# profile_mode: table mode committed without a complete page
# The profile_bins case judges three more, each in the pass or access that
# it aims at:
# profile_odd: the odd range bin compares with the even bin's entry
# profile_pending: a profile write taken while the profile swap is pending
# profile_equal: a cell listed when its sum equals its bin's entry
for fault in profile_swap profile_late profile_unguarded profile_mode profile_odd profile_pending profile_equal; do
    copy_tree $fault
    engine=$copy/rtl/engine/rdp_engine.sv
    profile=$copy/rtl/engine/rdp_profile.sv
    cases=profile
    case $fault in
        profile_swap)
            sed -i 's/{page, pair_held, !want_even};$/{page, pair_held, want_even};/' "$profile"
            pattern='profile: cell' ;;
        profile_late)
            sed -i 's/^\( *assign profile_load = check_slot.valid && check_slot.\)first_tx/\1last_tx/' "$engine"
            pattern='ERROR profile entries of pair [0-9]+ not loaded' ;;
        profile_unguarded)
            sed -i 's/^\( *assign profile_we *= access_write && sel_profile\) && !profile_swap_pending;/\1;/' "$engine"
            pattern='ERROR read 200 at cycle' ;;
        profile_mode)
            sed -i 's/^\( *assign mode_refused *= \).*;$/\11'"'"'b0;/' "$engine"
            pattern='ERROR write 004 at cycle [0-9]+: error 0, expected 1' ;;
        profile_odd)
            sed -i 's/^\( *assign threshold_odd *= mode_active ? \)profile_odd/\1profile_even/' "$engine"
            cases=profile_bins pattern='table: cell entries: [0-9]+ of' ;;
        profile_pending)
            sed -i -e '/^ *|| (sel_profile && profile_swap_pending)$/d' \
                   -e 's/^\( *assign profile_we *= access_write && sel_profile\) && !profile_swap_pending;/\1;/' "$engine"
            cases=profile_bins pattern='ERROR write 2[0-9a-f]{2} at cycle [0-9]+: error 0, expected 1' ;;
        profile_equal)
            sed -i 's/&& total_\(even\|odd\) > threshold_/\&\& total_\1 >= threshold_/' "$engine"
            cases=profile_bins pattern='table: cell entries: [0-9]+ of' ;;
    esac
    judge_copy $fault $cases "$pattern" rtl/engine/rdp_engine.sv rtl/engine/rdp_profile.sv
done

# -----------------------------------------------------------------------------
# Adaptive detection, in a copy of the RTL
# -----------------------------------------------------------------------------

# detect_modulo: the sweep reads zero beyond n = 0 and N_d - 1 instead of
# wrapping, for the Doppler sums and the peak neighbours
# detect_peak: a cell passes the peak test when it equals its neighbour n - 1
# detect_peak_pair: an odd range bin passes when it equals the even bin's
# three-cell maximum
# detect_side: a range bin with one complete side takes the other side
# detect_greatest: greatest of takes the smaller side
for fault in detect_modulo detect_peak detect_peak_pair detect_side detect_greatest; do
    copy_tree $fault
    detect=$copy/rtl/engine/rdp_detect.sv
    case $fault in
        detect_modulo)
            sed -i 's/^\( *line\[row\]\[0\] <= \)\(sweep_held\[22\*(1-row) +: 22\]\);/\1(line_index[2] < 7'"'"'(tap_centre) || line_index[2] >= 7'"'"'(tap_centre) + 7'"'"'(ND)) ? 22'"'"'d0 : \2;/' "$detect"
            cases=detect_wrap pattern='doppler_index: cell entries: [0-9]+ of' ;;
        detect_peak)
            sed -i 's/^\( *own6\[row\] *<= centre5\[row\]\[20:0\]\) > centre6/\1 >= centre6/' "$detect"
            cases=detect_plateau pattern='peak: cell entries: [0-9]+ of' ;;
        detect_peak_pair)
            sed -i 's/^\( *odd_above *<= centre7\[1\]\) > max7\[0\];/\1 >= max7[0];/' "$detect"
            cases=detect_plateau pattern='peak: cell_count' ;;
        detect_side)
            sed -i 's/^\( *range6 <= 25'"'"'(lag_only5 ? \)lag5 : lead5);/\1lead5 : lag5);/' "$detect"
            cases=detect_tests pattern='(average|greatest)_(small|large): cell entries: [0-9]+ of' ;;
        detect_greatest)
            sed -i 's/^\( *lag_larger5 <= lag4\) >= lead4;/\1 < lead4;/' "$detect"
            cases=detect_clutter pattern='greatest_(small|large): cell entries: [0-9]+ of' ;;
    esac
    judge_copy $fault $cases "$pattern" rtl/engine/rdp_detect.sv
done

echo "$missed faults missed"
[ "$missed" = 0 ]
