# ============================================================================
# Makefile
# Murphi checks of the frame ownership protocol
# ============================================================================

RUMUR       ?= rumur
CC          ?= cc
THREADS     ?= 2
TIMEOUT     ?= 300
MUTANT_TIME ?= 600
BUILD       ?= ../build/formal
MODEL_DIR   ?= murphi
MUTANT_DIR  ?= /tmp/formal-mutants

MODELS      ?= scheduler scheduler_renumber pipeline pipeline_burst shadow

RUMUR_FLAGS := --threads $(THREADS) --colour off --deadlock-detection stuck --pack-state off
CHECK_FLAGS := -O2 -mcx16

.PHONY: model mutants clean
.SECONDARY:

# ---------------------------------------------------------------------------
# Verifier build
# ---------------------------------------------------------------------------

$(BUILD) $(MUTANT_DIR):
	mkdir -p $@

$(BUILD)/%.c: $(MODEL_DIR)/%.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CHECK_FLAGS) -o $@ $< -lpthread

# ---------------------------------------------------------------------------
# Configurations, each a copy of a model with perl edits that must all apply
# ---------------------------------------------------------------------------

# The sensor head restarts its numbering once.  eth_tx resets, commits and the
# liveness property, which the plain scheduler model checks, are left out and
# the lag is three frames, so that the run ends inside the limit.
RENUMBER_EDIT := s/RENUMBER    : false;/RENUMBER    : true;/ or die "RENUMBER\n"; \
                 s/ETX_RESETS  : true;/ETX_RESETS  : false;/ or die "ETX_RESETS\n"; \
                 s/COMMITS     : true;/COMMITS     : false;/ or die "COMMITS\n"; \
                 s/LAG_MAX     : 5;/LAG_MAX     : 3;/ or die "LAG_MAX\n"; \
                 s/^liveness .*\n//m or die "liveness\n";

# A FIFO of five entries lets a burst behind a stale write pointer press on
# the ring, which the FIFO of three cannot.  Two chirps and no liveness
# property keep the run short.
BURST_EDIT := s/NC          : 3;/NC          : 2;/ or die "NC\n"; \
              s/FIFO_DEPTH  : 3;/FIFO_DEPTH  : 5;/ or die "FIFO_DEPTH\n"; \
              s/^liveness .*\n//m or die "liveness\n";

CONFIGS := scheduler_renumber pipeline_burst

scheduler_renumber_source := scheduler
scheduler_renumber_edit   := $(RENUMBER_EDIT)
pipeline_burst_source     := pipeline
pipeline_burst_edit       := $(BURST_EDIT)

.SECONDEXPANSION:
$(CONFIGS:%=$(BUILD)/%.m): $(BUILD)/%.m: $(MODEL_DIR)/$$($$*_source).m | $(BUILD)
	perl -0pe '$($*_edit)' $< > $@.partial
	mv $@.partial $@

$(CONFIGS:%=$(BUILD)/%.c): $(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

# ---------------------------------------------------------------------------
# Run one verifier: $(1) binary, $(2) log, $(3) time limit in seconds
# Sets rc, summary and message.  A time-out, a crash or a missing summary is
# never a pass.
# ---------------------------------------------------------------------------

define run_check
timeout $(3) $(1) > $(2) 2>&1; rc=$$?; \
summary=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired in \([0-9]*\)s\.$$/\1 states, \2 rules, \3 s/p' $(2)); \
message=$$(awk '/error trace for the error/ {t = 1; next} t && NF {sub(/^[[:space:]]+/, ""); print; exit} /liveness property .* violated|not hit|deadlock/ {sub(/^[[:space:]]+/, ""); print; exit}' $(2)); \
if [ $$rc -eq 124 ]; then message="time-out after $(3) s"; summary="-"; fi; \
if [ -z "$$summary" ]; then summary="no summary"; fi
endef

# ---------------------------------------------------------------------------
# Models
# ---------------------------------------------------------------------------

model: $(MODELS:%=$(BUILD)/%.bin)
	@status=0; \
	for m in $(MODELS); do \
	  $(call run_check,$(BUILD)/$$m.bin,$(BUILD)/$$m.log,$(TIMEOUT)); \
	  if [ $$rc -eq 0 ] && grep -q 'No error found' $(BUILD)/$$m.log && [ "$$summary" != "no summary" ]; then \
	    printf '%-10s %s: pass\n' $$m "$$summary"; \
	  else \
	    printf '%-10s %s: FAIL (%s)\n' $$m "$$summary" "$${message:-exit code $$rc}"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Mutants
# ---------------------------------------------------------------------------

# Each mutant is a copy of a model with one perl edit.  It must fail with a
# message matching its pattern.  A liveness failure is found only after the
# whole state space, so mutants get a longer limit than the models.  The reach_ entries plant an error in a branch
# to show that the branch is taken.

MUTANTS := drop_on_chirp0 unchecked_number shadow_in_pass early_fill_in_pass \
           write_side_clear gap_outside_fill pending_unchecked overrun_at_once \
           mismatch_one_flag pass_without_slot ack_before_release \
           etx_count_all etx_abandoned_uncounted proc_reset_drops_request mixed_frames \
           ack_stuck every_frame_owed slot_uncounted queue_lost_at_proc_reset \
           no_flush stale_pointer no_start_stall parse_not_reset op_spacing \
           ring_take_kept ring_write_stuck ring_write_skipped ring_read_limit \
           operation_repeated sample_repeated \
           commit_during_swap write_during_swap commit_lost_at_fill \
           load_at_commit swap_at_commit no_renumber renumber_keeps_last \
           reach_flag_lost reach_pending_suppressed reach_gap_covers \
           reach_output_busy reach_etx_drop reach_etx_same_request reach_etx_abandoned \
           reach_slot_abandoned reach_out_of_order reach_renumber

drop_on_chirp0_model            := scheduler
drop_on_chirp0_edit             := s/(flag\(fill_frame\);\n)      enter_fill\(\);/$$1      leave_fill(DROP);/
drop_on_chirp0_expect           := intact frame not passed

unchecked_number_model          := scheduler
unchecked_number_edit           := s/(e\.chirp := c;\n)  undefine e\.frame;/$$1  e.frame := (HEAD_FRAME + 2) % FRAMES;/; s/(write_addr := 0;\n)  undefine fill_frame;/$$1  fill_frame := hdr.frame;/
unchecked_number_expect         := report order|frame silently lost

shadow_in_pass_model            := scheduler
shadow_in_pass_edit             := s/(hdr_free := sched != PASS;\n)/$$1  if sched = PASS \& e.chirp = 0 \& commit then load_shadows(); end;\n/
shadow_in_pass_expect           := shadow registers loaded inside a pass

early_fill_in_pass_model        := scheduler
early_fill_in_pass_edit         := s/(      enter_fill\(\);\n    end;\n  case PASS:\n)/$$1    if e.chirp = 0 then sched := FILL; expect := 0; write_addr := 0; end;\n/
early_fill_in_pass_expect       := cube written while the engine owns it

write_side_clear_model          := scheduler
write_side_clear_edit           := s/(restart := WAIT_STEADY;\n)  undefine fifo;\n  fifo_n := 0;\n/$$1/
write_side_clear_expect         := inside a packet|outside a packet

gap_outside_fill_model          := scheduler
gap_outside_fill_edit           := s/(    leave_fill\(DROP\);\n)  end;\n  gap_pending := true;/$$1  else\n    gap_pending := true;\n  end;/
gap_outside_fill_expect         := frame silently lost

pending_unchecked_model         := scheduler
pending_unchecked_edit          := s/if newer_than_last\(f\) then/if true then/
pending_unchecked_expect        := report order

overrun_at_once_model           := scheduler
overrun_at_once_edit            := s/if isundefined\(held\) then\n        held := n;/if isundefined(held) then\n        flag(n);/
overrun_at_once_expect          := report order|frame silently lost

mismatch_one_flag_model         := scheduler
mismatch_one_flag_edit          := s/(flag\(fill_frame\);\n)        if newer_than_last\(n\) then\n          flag\(n\);\n        end;\n/$$1/
mismatch_one_flag_expect        := frame silently lost

pass_without_slot_model         := scheduler
pass_without_slot_edit          := s/ \& queue_n < QUEUE_DEPTH;/;/
pass_without_slot_expect        := map descriptor lost

ack_before_release_model        := scheduler
ack_before_release_edit         := s/ \& ack \& job != SEND_MAP \& slot != SEND_MAP/ \& ack/
ack_before_release_expect       := output buffers owned by one side

etx_count_all_model             := scheduler
etx_count_all_edit              := s/if req_seq != acc_seq then/if true then/
etx_count_all_expect            := output dropped counted for a descriptor already taken

proc_reset_drops_request_model  := scheduler
proc_reset_drops_request_edit   := s/(pending := !isundefined\(last\);\n)/$$1  req := false;\n/
proc_reset_drops_request_expect := descriptor retired without being sent or counted|descriptor lost without a count

mixed_frames_model              := scheduler
mixed_frames_edit               := s/if n != fill_frame then/if false then/
mixed_frames_expect             := cube mixes frames

ack_stuck_model                 := scheduler
ack_stuck_edit                  := s/ \& ack \& job != SEND_MAP/ \& ack \& false \& job != SEND_MAP/; s/cover "descriptor waiting in the slot".*\n//
ack_stuck_expect                := liveness property

every_frame_owed_model          := scheduler
every_frame_owed_edit           := s/owed\[HEAD_FRAME\] := false;/owed[HEAD_FRAME] := true;/
every_frame_owed_expect         := frame silently lost

slot_uncounted_model            := scheduler
slot_uncounted_edit             := s/open_n := open_n - unfinished;/open_n := open_n - 1;/
slot_uncounted_expect           := descriptor neither sent nor counted

queue_lost_at_proc_reset_model  := scheduler
queue_lost_at_proc_reset_edit   := s/(  pending := !isundefined\(last\);\n)/$$1  undefine queue;\n  queue_n := 0;\n/
queue_lost_at_proc_reset_expect := descriptor lost without a count

no_flush_model                  := pipeline
no_flush_edit                   := s/(n\.visible := 0;\n)    clear_stage\(n\.mem_out\);\n    clear_ring\(n\);\n/$$1    if event = PROC_RESET then\n      clear_stage(n.mem_out);\n      clear_ring(n);\n    end;\n/
no_flush_expect                 := entry from before a FIFO clear decoded

stale_pointer_model             := pipeline
stale_pointer_edit              := s/(n\.fifo_n := 0;\n)    n\.visible := 0;\n/$$1/
stale_pointer_expect            := undefined|overflow|range

no_start_stall_model            := pipeline
no_start_stall_edit             := s/elsif s\.sched = PASS \& s\.start_wait \& !s\.write_1\.valid \& !s\.write_2\.valid then/elsif s.sched = PASS \& s.start_wait then/
no_start_stall_expect           := cube written while the engine owns it|engine starts before its samples are written

parse_not_reset_model           := pipeline
parse_not_reset_edit            := s/(case OP_RESTART:\n)      n\.parse := EXPECT_HEADER;\n/$$1/
parse_not_reset_expect          := inside a packet|outside a packet

op_spacing_model                := pipeline
op_spacing_edit                 := s/op_free := !s\.op_1\.valid \& !s\.op_2\.valid;/op_free := !s.op_1.valid;/
op_spacing_expect               := read of undefined value in a\.expect

ring_take_kept_model            := pipeline
ring_take_kept_edit             := s/  if take then\n    n\.ring_read := \(s\.ring_read \+ 1\) % RING;\n  end;\n// or die "read\n"; s/ - \(take \? 1 : 0\);\n/;\n/ or die "count\n";
ring_take_kept_expect           := ring head is not the oldest entry|entry duplicated

ring_write_stuck_model          := pipeline
ring_write_stuck_edit           := s/n\.ring_write := \(s\.ring_write \+ 1\) % RING;/n.ring_write := s.ring_write;/
ring_write_stuck_expect         := ring pointers agree with the occupancy

ring_write_skipped_model        := pipeline
ring_write_skipped_edit         := s/    n\.ring\[s\.ring_write\] := s\.mem_out\.e;/    if s.mem_out.e.kind != SAMPLE then n.ring[s.ring_write] := s.mem_out.e; end;/
ring_write_skipped_expect       := every ring slot in use holds an entry

ring_read_limit_model           := pipeline
ring_read_limit_edit            := $(BURST_EDIT) s/s\.ring_count \+ \(s\.mem_out\.valid \? 1 : 0\) <= READ_LIMIT/s.ring_count <= READ_LIMIT + 1/ or die "edit\n";
ring_read_limit_expect          := ring overflow

operation_repeated_model        := pipeline
operation_repeated_edit         := s/(  n\.op_2 := s\.op_1;\n)/$$1  if s.op_2.valid then n.op_2 := s.op_2; end;\n/
operation_repeated_expect       := entry duplicated

sample_repeated_model           := pipeline
sample_repeated_edit            := s/(  n\.smp_2 := s\.smp_1;\n)/$$1  if s.smp_1.valid then n.smp_2 := s.smp_1; n.smp_3 := s.smp_1; end;\n/
sample_repeated_expect          := entry lost or applied out of order|entry duplicated

commit_during_swap_model        := shadow
commit_during_swap_edit         := s/if page_complete\(\) \& !swap_req then/if page_complete() then/
commit_during_swap_expect       := activated page not completely written

write_during_swap_model         := shadow
write_during_swap_edit          := s/if !swap_req then\n      n_page_mask/if true then\n      n_page_mask/
write_during_swap_expect        := window write lands in the active page

commit_lost_at_fill_model       := shadow
commit_lost_at_fill_edit        := s/n_load_req := true;/n_load_req := !fill_in;/
commit_lost_at_fill_expect      := committed threshold not loaded

load_at_commit_model            := shadow
load_at_commit_edit             := s/n_load_req := true;/n_load_req := true; n_thr_shadow := thr_pending;/
load_at_commit_expect           := threshold changed inside a pass

swap_at_commit_model            := shadow
swap_at_commit_edit             := s/n_swap_req := true;/n_swap_req := true; n_page_active := 1 - page_active;/
swap_at_commit_expect           := window page changed inside a pass|window write lands in the active page

# Variants of the restart configuration carry its edits first, so each
# edit of their own must apply by itself.
no_renumber_model               := scheduler
no_renumber_edit                := $(RENUMBER_EDIT) s/ \& !isundefined\(candidate\) \& n = up\(candidate, 1\);/ \& false;/ or die "edit\n";
no_renumber_expect              := frame after a numbering restart not passed

renumber_keeps_last_model       := scheduler
renumber_keeps_last_edit        := $(RENUMBER_EDIT) s/  last := candidate;\n// or die "edit\n";
renumber_keeps_last_expect      := report order|frame silently lost|not passed

reach_renumber_model            := scheduler
reach_renumber_edit             := $(RENUMBER_EDIT) s/(    if renumber then\n)/$$1      error "reach: numbering restart";\n/ or die "edit\n";
reach_renumber_expect           := reach: numbering restart

reach_flag_lost_model           := scheduler
reach_flag_lost_edit            := s/  elsif k = MAP then/  elsif k = STATUS then\n    error "reach: flag lost, queue full";\n  elsif k = MAP then/
reach_flag_lost_expect          := reach: flag lost

reach_pending_suppressed_model  := scheduler
reach_pending_suppressed_edit   := s/if newer_than_last\(f\) then/if !newer_than_last(f) then error "reach: pending flag suppressed"; end;\n    if newer_than_last(f) then/
reach_pending_suppressed_expect := reach: pending flag suppressed

reach_gap_covers_model          := scheduler
reach_gap_covers_edit           := s/(while f != b do\n)      owed\[f\] := false;/$$1      if owed[f] then error "reach: gap covers a lost frame"; end;\n      owed[f] := false;/
reach_gap_covers_expect         := reach: gap covers a lost frame

reach_output_busy_model         := scheduler
reach_output_busy_edit          := s/(        else\n)          flag\(fill_frame\);\n          leave_fill\(HUNT\);/$$1          error "reach: output busy";/
reach_output_busy_expect        := reach: output busy

reach_etx_drop_model            := scheduler
reach_etx_drop_edit             := s/(assert !offer\.accepted "output dropped counted for a descriptor already taken";\n)/$$1      error "reach: pending request counted";\n/
reach_etx_drop_expect           := reach: pending request counted

reach_etx_same_request_model    := scheduler
reach_etx_same_request_edit     := s/(assert offer\.accepted "descriptor retired without being sent or counted";\n)/$$1      error "reach: pending request already taken";\n/
reach_etx_same_request_expect   := reach: pending request already taken

etx_abandoned_uncounted_model   := scheduler
etx_abandoned_uncounted_edit    := s/    open_n := open_n - unfinished;\n//
etx_abandoned_uncounted_expect  := descriptor neither sent nor counted

reach_etx_abandoned_model       := scheduler
reach_etx_abandoned_edit        := s/(    assert open_n >= unfinished "output dropped counted twice";\n)/$$1    error "reach: abandoned descriptor counted";\n/
reach_etx_abandoned_expect      := reach: abandoned descriptor counted

reach_slot_abandoned_model      := scheduler
reach_slot_abandoned_edit       := s/(  if unfinished > 0 then\n)/$$1    if unfinished = 2 then error "reach: job and slot abandoned"; end;\n/
reach_slot_abandoned_expect     := reach: job and slot abandoned

reach_out_of_order_model        := pipeline
reach_out_of_order_edit         := s/(          if !e\.good \| a\.hdr_chirp != a\.expect then\n)/          if e.good \& a.hdr_chirp != a.expect then error "reach: chirp out of order"; end;\n$$1/
reach_out_of_order_expect       := reach: chirp out of order

define run_mutant
src=$(MODEL_DIR)/$($(1)_model).m; dst=$(MUTANT_DIR)/$(1).m; \
perl -0pe '$($(1)_edit)' $$src > $$dst; \
if cmp -s $$src $$dst; then \
  printf '%-26s FAIL (edit did not apply)\n' $(1); status=1; \
elif ! $(RUMUR) $(RUMUR_FLAGS) --output $(MUTANT_DIR)/$(1).c $$dst > $(MUTANT_DIR)/$(1).gen 2>&1 \
     || ! $(CC) $(CHECK_FLAGS) -o $(MUTANT_DIR)/$(1).bin $(MUTANT_DIR)/$(1).c -lpthread; then \
  printf '%-26s FAIL (does not build)\n' $(1); status=1; \
else \
  $(call run_check,$(MUTANT_DIR)/$(1).bin,$(MUTANT_DIR)/$(1).log,$(MUTANT_TIME)); \
  if [ $$rc -ne 0 ] && [ $$rc -ne 124 ] && printf '%s\n' "$$message" | grep -Eq '$($(1)_expect)'; then \
    printf '%-26s caught, %s: %s\n' $(1) "$$summary" "$$message"; \
  else \
    printf '%-26s FAIL (%s)\n' $(1) "$${message:-exit code $$rc}"; status=1; \
  fi; \
fi;
endef

mutants: | $(MUTANT_DIR)
	@status=0; \
	$(foreach x,$(MUTANTS),$(call run_mutant,$(x))) \
	exit $$status

clean:
	rm -rf $(BUILD) $(MUTANT_DIR)
