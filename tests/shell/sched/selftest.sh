#!/usr/bin/env bash
# =============================================================================
# selftest.sh
# Planted scheduler faults that the restart and chirp-0 cases must catch
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/../../.."

out=build/sched/selftest
cases=(restart_zero restart_older repeat_once stale_apart candidate_cleared restart_proc_reset
       restart_link_gap)
mkdir -p "$out"

# -----------------------------------------------------------------------------
# Faults: name, perl edit of rdp_frame_sched.sv, cases of which one must fail
# -----------------------------------------------------------------------------

faults=(
  "no_restart|s/renumber_2    <= candidate_valid && frame_1 == candidate \+ 12'd1;/renumber_2    <= 1'b0;/|restart_zero"
  "any_stale_restarts|s/renumber_2    <= candidate_valid && frame_1 == candidate \+ 12'd1;/renumber_2    <= 1'b1;/|repeat_once"
  "match_same_number|s/frame_1 == candidate \+ 12'd1/frame_1 == candidate/|restart_older"
  "first_stale_kept|s/act_candidate_take_next = 1'b1;/act_candidate_take_next = !candidate_valid;/|stale_apart"
  "no_clear_on_newer|s/act_candidate_clear_next = 1'b1;/act_candidate_clear_next = 1'b0;/|candidate_cleared"
  "kept_over_proc_reset|s/ {12}candidate_valid {5}<= 1'b0;\n {12}candidate {11}<= '0;\n//|restart_proc_reset"
  "last_not_moved|s/act_last_next {9}= SRC_CANDIDATE;/act_last_next         = SRC_KEEP;/|restart_zero"
  "no_count|s/number_restarts <= number_restarts \+ 32'd1;/number_restarts <= number_restarts;/|restart_older"
  "gap_from_last|s/: act_post_restart \? candidate : last_frame;/: last_frame;/|restart_link_gap"
  "output_toggle_late|s/if \(act && act_post_output\)/if (post_output)/|restart_zero"
  "dropped_toggle_stuck|s/frame_dropped_state <= !frame_dropped_state;/frame_dropped_state <= frame_dropped_state;/|restart_zero"
  "no_overrun|s/act_overrun_take_next = 1'b1;/act_overrun_take_next = 1'b0;/|chirp_zero_sweep"
  "chirp_zero_unflagged|s/state == DROP\) && newer_frame_2/state == DROP) \&\& !chirp_zero_2 \&\& newer_frame_2/|chirp_zero_sweep"
  "resolved_hides_chirp_zero|s/!\(resolved_posted && !chirp_zero_2\)/!resolved_posted/|chirp_zero_pending"
  "pending_not_posted|s/act_post_pending_next = 1'b1;/act_post_pending_next = 1'b0;/|chirp_zero_pending"
  "gap_before_restart|s/post_gap, post_restart, post_output\}/post_restart, post_gap, post_output}/; s/post_data\[1\] = \{DESC_STATUS/post_data[9] = {DESC_STATUS/; s/post_data\[2\] = \{DESC_GAP/post_data[1] = {DESC_GAP/; s/post_data\[9\]/post_data[2]/|restart_link_gap"
)

passed=0
failed=0
for fault in "${faults[@]}"; do
    IFS='|' read -r name edit expect <<< "$fault"
    tree="$out/$name"
    rm -rf "$tree"
    mkdir -p "$tree/rtl/shell"
    cp -r rtl/common "$tree/rtl/"
    cp -r rtl/shell/link rtl/shell/eth "$tree/rtl/shell/"
    perl -0pi -e "$edit" "$tree/rtl/shell/link/rdp_frame_sched.sv"
    if cmp -s rtl/shell/link/rdp_frame_sched.sv "$tree/rtl/shell/link/rdp_frame_sched.sv"; then
        failed=$((failed + 1))
        echo "FAIL  $name: edit did not apply"
        continue
    fi

    run=("${cases[@]}")
    [[ " ${cases[*]} " == *" $expect "* ]] || run+=("$expect")
    SCHED_RTL="$tree" bash tests/shell/sched/run.sh "${run[@]}" > "$tree/run.log" 2>&1
    missed=$(grep -E "^(pass|FAIL) " "$tree/run.log" | grep -c "^FAIL ")
    if grep -q "^FAIL  $expect\$" "$tree/run.log"; then
        passed=$((passed + 1))
        echo "pass  $name: $expect fails ($missed of ${#run[@]} cases fail)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name: $expect does not fail"
        tail -n 8 "$tree/run.log"
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
