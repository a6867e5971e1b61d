# ============================================================================
# flow.mk
# Synthesis, place and route and bitstream targets
# ============================================================================

PYTHON        ?= python3
BUILD         ?= build
YOSYS         ?= yosys
NEXTPNR       ?= nextpnr-ecp5
ECPPACK       ?= ecppack
TRELLIS_DB    ?= /usr/local/share/trellis/database

FLOW          := flow
STAMP         := $(PYTHON) $(FLOW)/stamp.py
SYNTH_DIR     := $(BUILD)/synth
PNR_DIR       := $(BUILD)/pnr
CI_DIR        := $(BUILD)/ci

VARIANTS          ?= forward proximity
VARIANT_test      := 0
VARIANT_forward   := 1
VARIANT_proximity := 2
ALL_VARIANTS      := test forward proximity

.PHONY: pins pins-check synth pnr release-pnr ci-pack flow-test flow-force
.PRECIOUS: $(SYNTH_DIR)/engine-%.hash $(SYNTH_DIR)/engine-%.yosys.json $(SYNTH_DIR)/engine-%.hold.json \
    $(SYNTH_DIR)/engine-%.json \
    $(SYNTH_DIR)/linked-%.hash $(SYNTH_DIR)/linked-%.json $(SYNTH_DIR)/boundary-%.txt
flow-force:

# ----------------------------------------------------------------------------
# Pin plan
# ----------------------------------------------------------------------------

IODB := $(TRELLIS_DB)/ECP5/LFE5U-85F/iodb.json

pins:
	$(PYTHON) $(FLOW)/pinplan.py --iodb $(IODB)

pins-check:
	$(PYTHON) $(FLOW)/pinplan.py --iodb $(IODB) --check

# ----------------------------------------------------------------------------
# Synthesis and link
# ----------------------------------------------------------------------------

SHELL_LIST   ?= rtl/shell.f
ENGINE_LIST  ?= rtl/engine.f
RTL_HEADERS  := $(sort $(wildcard rtl/*.svh rtl/*/*.svh rtl/*/*/*.svh))

synth: $(foreach variant,$(VARIANTS),$(SYNTH_DIR)/linked-$(variant).json $(SYNTH_DIR)/boundary-$(variant).txt \
    $(SYNTH_DIR)/engine-check-$(variant).txt)

$(SYNTH_DIR)/shell.hash: flow-force
	@$(STAMP) $@ --tool "$(YOSYS) -V" --list $(SHELL_LIST) --list $(ENGINE_LIST) $(RTL_HEADERS) \
	    $(FLOW)/synth_shell.tcl

$(SYNTH_DIR)/shell.json: $(SYNTH_DIR)/shell.hash
	$(YOSYS) -q -l $(SYNTH_DIR)/shell.log -p "tcl $(FLOW)/synth_shell.tcl $(SHELL_LIST) $(ENGINE_LIST) $@"

$(SYNTH_DIR)/engine-%.hash: flow-force
	$(if $(VARIANT_$*),,$(error unknown variant '$*', expected one of $(ALL_VARIANTS)))
	@$(STAMP) $@ --text "VARIANT=$(VARIANT_$*)" --tool "$(YOSYS) -V" --list $(ENGINE_LIST) $(RTL_HEADERS) \
	    $(FLOW)/synth_engine.tcl

$(SYNTH_DIR)/engine-%.yosys.json: $(SYNTH_DIR)/engine-%.hash
	$(YOSYS) -q -l $(SYNTH_DIR)/engine-$*.log -p "tcl $(FLOW)/synth_engine.tcl $(VARIANT_$*) $(ENGINE_LIST) $@"

# The engine stub is synthesized like a variant. It reads no variant macro,
# and the variant number only satisfies synth_engine.tcl.
STUB_LIST := $(FLOW)/engine_stub.f

$(SYNTH_DIR)/engine-stub.hash: flow-force
	@$(STAMP) $@ --tool "$(YOSYS) -V" --list $(STUB_LIST) $(FLOW)/synth_engine.tcl

$(SYNTH_DIR)/engine-stub.yosys.json: $(SYNTH_DIR)/engine-stub.hash
	$(YOSYS) -q -l $(SYNTH_DIR)/engine-stub.log -p "tcl $(FLOW)/synth_engine.tcl 0 $(STUB_LIST) $@"

# Every engine netlist, the stub's included, gets a LUT4 delay cell on each
# direct connection from a register into a flip-flop, block RAM or LUT RAM
# write input of its clock, which misses hold with the clock skew between
# tiles. The stub stands in for an engine in the packed shell comparison, so
# its input registers sit behind delay cells as the engines' do.
$(SYNTH_DIR)/hold_delay.hash: flow-force
	@$(STAMP) $@ $(FLOW)/hold_delay.py

$(SYNTH_DIR)/engine-%.hold.json: $(SYNTH_DIR)/engine-%.yosys.json $(SYNTH_DIR)/hold_delay.hash
	$(PYTHON) $(FLOW)/hold_delay.py $< --out $@ --report $(SYNTH_DIR)/engine-$*.hold-delay.txt

# The register that the engine puts behind every block RAM read goes into the
# EBR's output register where it is equivalent (4.07 to 4.26 ns clock to
# output without it, 0.68 to 0.74 ns with it). The delay cells behind those
# registers stay.
$(SYNTH_DIR)/ebr_output_register.hash: flow-force
	@$(STAMP) $@ $(FLOW)/ebr_output_register.py $(FLOW)/hold_delay.py

$(SYNTH_DIR)/engine-%.json: $(SYNTH_DIR)/engine-%.hold.json $(SYNTH_DIR)/ebr_output_register.hash
	$(PYTHON) $(FLOW)/ebr_output_register.py $< --out $@ --report $(SYNTH_DIR)/engine-$*.output-register.txt

# Engine netlist checks: no direct register connection left, no register
# left behind a NOREG block RAM port that its output register can hold, kept geometry
# registers and, for the variants, the cell budget of the lanes, profile
# and detector
ENGINE_CHECK_forward   := --multipliers 112 --tables --profile --detector
ENGINE_CHECK_proximity := --multipliers 112 --tables --profile --detector

$(SYNTH_DIR)/check_netlist.hash: flow-force
	@$(STAMP) $@ tests/engine/check_netlist.py

$(SYNTH_DIR)/engine-check-%.txt: $(SYNTH_DIR)/engine-%.json $(SYNTH_DIR)/check_netlist.hash
	@rm -f $@
	$(PYTHON) tests/engine/check_netlist.py $< --hold-delay --output-register $(ENGINE_CHECK_$*) > $@.partial || \
	    { cat $@.partial; rm -f $@.partial; exit 1; }
	@mv $@.partial $@

$(SYNTH_DIR)/linked-%.hash: $(SYNTH_DIR)/shell.json $(SYNTH_DIR)/engine-%.json flow-force
	@$(STAMP) $@ --tool "$(YOSYS) -V" $(SYNTH_DIR)/shell.json $(SYNTH_DIR)/engine-$*.json $(FLOW)/link.tcl

$(SYNTH_DIR)/linked-%.json: $(SYNTH_DIR)/linked-%.hash
	$(YOSYS) -q -l $(SYNTH_DIR)/linked-$*.log -p "tcl $(FLOW)/link.tcl $(SYNTH_DIR)/shell.json \
	    $(SYNTH_DIR)/engine-$*.json $@"

# Engine boundary rule of every linked netlist, written only when it holds
$(SYNTH_DIR)/boundary.hash: flow-force
	@$(STAMP) $@ $(FLOW)/boundary_check.py

$(SYNTH_DIR)/boundary-%.txt: $(SYNTH_DIR)/linked-%.json $(SYNTH_DIR)/boundary.hash
	$(PYTHON) $(FLOW)/boundary_check.py $< --out $@

# ----------------------------------------------------------------------------
# Place, route and pack
# ----------------------------------------------------------------------------

DEVICE_OPTIONS  := --85k --package CABGA381 --speed 8
LPF_FILES       := constraints/pins.lpf constraints/clocks.lpf
SEED            ?= 1
RELEASE_SEEDS   ?= 1 2 3 4
RELEASE_OPTIONS := --placer static

PNR_SCRIPTS := $(FLOW)/check_constraints.py $(FLOW)/pinplan.py $(FLOW)/report.py $(FLOW)/placement_png.py \
    $(FLOW)/floorplan.py $(FLOW)/shell_compare.py $(FLOW)/sdf.py $(FLOW)/hold.py $(FLOW)/tile_model.py $(FLOW)/cdc_check.py \
    doc/spec_crossings.rst rtl/common/rdp_cdc.sv rtl/shell/link/rdp_link_fifo.sv rtl/shell/eth/rdp_ethernet.sv \
    rtl/shell/link/rdp_link_restart.sv

# ----------------------------------------------------------------------------
# Floorplan and shell lock
# ----------------------------------------------------------------------------

# The shell lock is a committed file. make shell-lock places the forward
# variant on the committed seed, with the cube EBRs and lane multipliers fixed
# in their bands, and writes the BEL of every shell cell to it; nothing else
# rewrites it. Every run binds the shell to the lock and is compared with it.
# The shell is not held in regions: nextpnr's legalisers did not finish with
# region constraints, and a shell compressed into regions (shell-regions, for
# study only) misses every clock by about half in the placement estimate
# (runs/pnr-4). Each run's floorplan check covers the anchored cube EBRs, lane
# EBRs, lane multipliers and table RAMs.
#
# With SHELL_PRIOR_COMMIT set, every shell cell that matches a cell of that
# commit's lock (flow/shell_prior.py) is bound where the earlier lock had it,
# and the placer places only the rest. The shell cells that this placement
# leaves more than detour.DETOUR_LIMIT tiles outside the box of their shell
# neighbours are then moved into it (flow/detour_repair.py), and the lock is
# written only when none is left (flow/detour.py).
FLOORPLAN     := $(FLOW)/floorplan.py
SHELL_VARIANT := forward
SHELL_SEED    := 1
SHELL_RUN     := $(PNR_DIR)/shell-$(SHELL_VARIANT)-s$(SHELL_SEED)
SHELL_LOCK    := constraints/shell_lock.txt
SHELL_PLACE    = $(NEXTPNR) $(DEVICE_OPTIONS) --json $(SYNTH_DIR)/linked-$(SHELL_VARIANT).json \
    $(addprefix --lpf ,$(LPF_FILES)) $(RELEASE_OPTIONS) --seed $(SHELL_SEED) --pre-pack $(FLOORPLAN) \
    --pre-place $(FLOORPLAN) --no-route
SHELL_PRIOR_COMMIT ?=
PRIOR_DIR     := $(BUILD)/prior
SHELL_PRIOR    = $(if $(SHELL_PRIOR_COMMIT),$(PRIOR_DIR)/prior-$(SHELL_PRIOR_COMMIT).txt)
DETOUR        := $(FLOW)/detour.py

.PHONY: shell-lock shell-regions
.PRECIOUS: $(PRIOR_DIR)/%/locked.json

# The earlier commit is built in a folder of its own, and its forward
# variant is packed with its own lock bound
$(PRIOR_DIR)/%/locked.json:
	rm -rf $(PRIOR_DIR)/$*/src && mkdir -p $(PRIOR_DIR)/$*/src
	git archive $* | tar -x -C $(PRIOR_DIR)/$*/src
	$(MAKE) -C $(PRIOR_DIR)/$*/src BUILD=build build/ci/forward/locked.json VARIANTS=forward \
	    > $(PRIOR_DIR)/$*/build.log 2>&1 || { tail -n 20 $(PRIOR_DIR)/$*/build.log; exit 1; }
	cp $(PRIOR_DIR)/$*/src/build/ci/forward/locked.json $@

# The revised shell packed as the lock run packs it, without a lock
$(PRIOR_DIR)/packed.hash: $(SYNTH_DIR)/linked-$(SHELL_VARIANT).json $(LPF_FILES) flow-force
	@mkdir -p $(PRIOR_DIR)
	@$(STAMP) $@ --tool "$(NEXTPNR) --version" --text "$(DEVICE_OPTIONS) $(LOCKED_PACK)" \
	    $(SYNTH_DIR)/linked-$(SHELL_VARIANT).json $(LPF_FILES) $(FLOORPLAN) $(FLOW)/locked_pack.py

$(PRIOR_DIR)/packed.json: $(PRIOR_DIR)/packed.hash
	SHELL_LOCK= $(NEXTPNR) $(DEVICE_OPTIONS) --json $(SYNTH_DIR)/linked-$(SHELL_VARIANT).json \
	    $(addprefix --lpf ,$(LPF_FILES)) $(LOCKED_PACK) --write $@.partial -q -l $(PRIOR_DIR)/packed.log
	mv $@.partial $@

$(PRIOR_DIR)/prior-%.txt: $(PRIOR_DIR)/%/locked.json $(PRIOR_DIR)/packed.json $(FLOW)/shell_prior.py
	$(PYTHON) $(FLOW)/shell_prior.py --old $< --new $(PRIOR_DIR)/packed.json --source "lock of commit $*" --out $@

$(SHELL_RUN)/pnr.hash: $(SYNTH_DIR)/linked-$(SHELL_VARIANT).json $(LPF_FILES) $(FLOORPLAN) $(DETOUR) \
    $(FLOW)/detour_repair.py $(SHELL_PRIOR) flow-force
	@$(STAMP) $@ --tool "$(NEXTPNR) --version" --text "$(DEVICE_OPTIONS) $(RELEASE_OPTIONS) --seed $(SHELL_SEED)" \
	    $(SYNTH_DIR)/linked-$(SHELL_VARIANT).json $(LPF_FILES) $(FLOORPLAN) $(DETOUR) $(FLOW)/detour_repair.py \
	    $(SHELL_PRIOR)

$(SHELL_RUN)/placed.json: $(SHELL_RUN)/pnr.hash
	@rm -f $(SHELL_RUN)/placed-2.json $(SHELL_RUN)/detour.txt
	SHELL_LOCK= SHELL_SEED= SHELL_PRIOR=$(SHELL_PRIOR) $(SHELL_PLACE) --write $@.partial -q -l $(SHELL_RUN)/pnr.log
	mv $@.partial $@

# The second pass binds the whole shell as the first placed it, moves it in
# rounds of repair and records it, without placing the engine
$(SHELL_RUN)/placed-2.json: $(SHELL_RUN)/placed.json
	$(PYTHON) $(FLOW)/shell_lock.py --placed $< --source "first pass" --commit - --out $(SHELL_RUN)/pass-1.txt
	SHELL_LOCK= SHELL_SEED= SHELL_PRIOR=$(SHELL_RUN)/pass-1.txt SHELL_REPAIR=1 SHELL_REPAIR_HELD=$(SHELL_RUN)/held.txt \
	    $(NEXTPNR) $(DEVICE_OPTIONS) \
	    --json $(SYNTH_DIR)/linked-$(SHELL_VARIANT).json $(addprefix --lpf ,$(LPF_FILES)) $(LOCKED_PACK) \
	    --write $@.partial -q -l $(SHELL_RUN)/pnr-2.log
	mv $@.partial $@

$(SHELL_RUN)/detour.txt: $(SHELL_RUN)/placed-2.json
	$(PYTHON) $(DETOUR) --placed $< --cells shell --held $(SHELL_RUN)/held.txt --out $@

shell-lock: $(SHELL_RUN)/detour.txt
	$(PYTHON) $(FLOW)/shell_lock.py --placed $(SHELL_RUN)/placed-2.json --held $(SHELL_RUN)/held.txt \
	    --source "$(SHELL_VARIANT) seed $(SHELL_SEED), placement only$(if $(SHELL_PRIOR_COMMIT),$(comma) \
	    from the lock of $(SHELL_PRIOR_COMMIT)), repaired" \
	    --commit "$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl flow $(LPF_FILES) || echo ' with changes')" \
	    --out $(SHELL_LOCK)

# The shell compressed into its regions, for study only
shell-regions: $(SHELL_RUN)/placed.json
	SHELL_LOCK= SHELL_SEED=$< $(SHELL_PLACE) --write $(PNR_DIR)/shell-regions.json -q -l $(PNR_DIR)/shell-regions.log
	-$(PYTHON) $(FLOORPLAN) --placed $(PNR_DIR)/shell-regions.json --out $(PNR_DIR)/shell-regions.txt
	@grep "Max frequency" $(PNR_DIR)/shell-regions.log

$(PNR_DIR)/shell-compare-s%.txt: $(PNR_DIR)/forward-s%/done $(PNR_DIR)/proximity-s%/done $(FLOW)/shell_compare.py
	$(PYTHON) $(FLOW)/shell_compare.py $(PNR_DIR)/forward-s$*/placed.json $(PNR_DIR)/proximity-s$*/placed.json \
	    --labels forward-s$* proximity-s$* --out $@

# After placement every run moves the cells that lie outside the box of their
# neighbours or beyond the reach of their block RAM (flow/detour_repair.py)
DETOUR_REPAIR := $(FLOW)/detour_repair.py

# run directory, variant, seed, nextpnr options, shell lock
define pnr_run
$(1)/pnr.hash: $(SYNTH_DIR)/linked-$(2).json $(LPF_FILES) $(5) flow-force
	@$$(STAMP) $$@ --tool "$$(NEXTPNR) --version" --text "$$(DEVICE_OPTIONS) $(4) --seed $(3) --detailed-timing-report --sdf" \
	    $(SYNTH_DIR)/linked-$(2).json $$(LPF_FILES) $(if $(5),$(5) $$(FLOORPLAN)) $$(DETOUR_REPAIR) $$(DETOUR)

$(1)/$(2).config: $(1)/pnr.hash
	@rm -f $(1)/done $(1)/report.json $(1)/placed.json $(1)/pnr.log $(1)/repair.txt $(1)/$(2).bit $(1)/check.txt \
	    $(1)/floorplan.txt \
	    $(1)/lock-check.txt $(1)/routed.sdf $(1)/hold.txt $(1)/tiles.txt $(1)/tile-paths.tsv $(1)/cdc.txt
	@echo "$$(NEXTPNR) $$(DEVICE_OPTIONS) $(4) $(if $(5),--pre-pack $$(FLOORPLAN) --pre-place $$(FLOORPLAN)) \
	    --pre-route $$(DETOUR_REPAIR) --seed $(3)" > $(1)/command.txt
	start=$$$$(date +%s) && $(if $(5),SHELL_LOCK=$(5)) DETOUR_REPORT=$(1)/repair.txt $$(NEXTPNR) $$(DEVICE_OPTIONS) \
	    --json $(SYNTH_DIR)/linked-$(2).json $$(addprefix --lpf ,$$(LPF_FILES)) $(4) \
	    $(if $(5),--pre-pack $$(FLOORPLAN) --pre-place $$(FLOORPLAN)) --pre-route $$(DETOUR_REPAIR) \
	    --seed $(3) --report $(1)/report.json \
	    --detailed-timing-report --sdf $(1)/routed.sdf --write $(1)/placed.json \
	    --textcfg $$@.partial -q -l $(1)/pnr.log && echo $$$$(( $$$$(date +%s) - start )) > $(1)/seconds.txt
	mv $$@.partial $$@

$(1)/$(2).bit: $(1)/$(2).config
	$$(ECPPACK) --input $$< --bit $$@.partial
	mv $$@.partial $$@

$(1)/scripts.hash: flow-force
	@$$(STAMP) $$@ $$(PNR_SCRIPTS)

$(1)/check.txt: $(1)/$(2).config $(1)/scripts.hash
	$$(PYTHON) $$(FLOW)/check_constraints.py --iodb $$(IODB) --netlist $(SYNTH_DIR)/linked-$(2).json \
	    $$(addprefix --lpf ,$$(LPF_FILES)) --report $(1)/report.json --log $(1)/pnr.log --out $$@

$(1)/summary.txt: $(1)/$(2).config $(1)/scripts.hash
	$$(PYTHON) $$(FLOW)/report.py --report $(1)/report.json --log $(1)/pnr.log \
	    --netlist $(SYNTH_DIR)/linked-$(2).json --command $(1)/command.txt --seconds $(1)/seconds.txt --out $$@

$(1)/placement.png: $(1)/$(2).config $(1)/scripts.hash
	$$(PYTHON) $$(FLOW)/placement_png.py --placed $(1)/placed.json --shell $(SYNTH_DIR)/shell.json \
	    --trellis-db $$(TRELLIS_DB) --title "$(2) seed $(3)" --out $$@

$(1)/floorplan.txt: $(1)/$(2).config $(1)/scripts.hash
	$$(PYTHON) $$(FLOORPLAN) --placed $(1)/placed.json --out $$@

$(1)/lock-check.txt: $(1)/$(2).config $(5) $(1)/scripts.hash
	$$(PYTHON) $$(FLOW)/shell_compare.py --lock $(5) $(1)/placed.json --labels lock $(2)-s$(3) --out $$@

# The SDF is written by the run itself, with the routed netlist
$(1)/routed.sdf: $(1)/$(2).config
	@test -f $$@

# The hold report and the tile-model report come from one OpenSTA session.
# Both are written on a failure too, so that the verdict can give their
# figures, and they stay until the run or the scripts change.
$(1)/hold.txt: $(1)/routed.sdf $(1)/scripts.hash
	$$(PYTHON) $$(FLOW)/hold.py --placed $(1)/placed.json --sdf $(1)/routed.sdf --report $(1)/report.json \
	    --log $(1)/pnr.log --work $(1)/sta --trellis-db $$(TRELLIS_DB) --out $$@ --tiles-out $(1)/tiles.txt \
	    --paths-out $(1)/tile-paths.tsv

$(1)/cdc.txt: $(1)/routed.sdf $(1)/scripts.hash
	$$(PYTHON) $$(FLOW)/cdc_check.py --placed $(1)/placed.json --sdf $(1)/routed.sdf --report $(1)/report.json \
	    --out $$@

$(1)/done: $(1)/$(2).bit $(1)/check.txt $(1)/summary.txt $(1)/placement.png $(SYNTH_DIR)/boundary-$(2).txt \
    $(if $(5),$(1)/floorplan.txt $(1)/lock-check.txt)
	@cat $(1)/summary.txt
	@touch $$@
endef

run_dirs = $(foreach variant,$(1),$(foreach seed,$(2),$(PNR_DIR)/$(variant)-s$(seed)))

$(foreach variant,$(ALL_VARIANTS),$(foreach seed,$(sort $(SEED) $(RELEASE_SEEDS)),\
    $(eval $(call pnr_run,$(PNR_DIR)/$(variant)-s$(seed),$(variant),$(seed),$(RELEASE_OPTIONS),$(SHELL_LOCK)))))

pnr: $(foreach dir,$(call run_dirs,$(VARIANTS),$(SEED)),$(dir)/done) \
    $(if $(filter forward,$(VARIANTS)),$(if $(filter proximity,$(VARIANTS)),$(PNR_DIR)/shell-compare-s$(SEED).txt))

# Every seed runs even when one of them fails timing. The release verdict needs
# the committed seed and one other seed of each variant to pass.
# Every seed on which both variants finished must also pass the shell comparison.
RELEASE_RUNS        = $(call run_dirs,$(VARIANTS),$(RELEASE_SEEDS))
RELEASE_PNR_TARGETS = $(foreach dir,$(RELEASE_RUNS),$(dir)/done $(dir)/hold.txt $(dir)/cdc.txt) \
    $(foreach seed,$(RELEASE_SEEDS),$(PNR_DIR)/shell-compare-s$(seed).txt)
SEED_VERDICT        = $(PYTHON) $(FLOW)/report.py --release --committed-seed $(SEED) \
    $(foreach dir,$(RELEASE_RUNS),--run $(dir))
HOLD_SUMMARY        = $(PYTHON) $(FLOW)/report.py --hold-summary $(foreach dir,$(RELEASE_RUNS),--run $(dir))
TILE_SUMMARY        = $(PYTHON) $(FLOW)/report.py --committed-seed $(SEED) $(foreach dir,$(RELEASE_RUNS),--run $(dir)) \
    --tile-summary

release-pnr:
	-$(MAKE) -k $(RELEASE_PNR_TARGETS)
	-$(TILE_SUMMARY) hold | tail -n 1
	-$(TILE_SUMMARY) setup | tail -n 1
	-$(TILE_SUMMARY) seeds | tail -n 1
	$(SEED_VERDICT)
	@for seed in $(RELEASE_SEEDS); do \
	    if [ -f $(PNR_DIR)/forward-s$$seed/done ] && [ -f $(PNR_DIR)/proximity-s$$seed/done ]; then \
	        test -f $(PNR_DIR)/shell-compare-s$$seed.txt || { echo "FAIL: shell comparison of seed $$seed"; exit 1; }; \
	        echo "seed $$seed: $$(tail -n 1 $(PNR_DIR)/shell-compare-s$$seed.txt)"; \
	    fi; \
	done

# ----------------------------------------------------------------------------
# CI: pack each linked variant for the device and check its constraints
# ----------------------------------------------------------------------------

# Placement and routing stay out of CI, which packs each netlist with the real
# LPF files and checks ports, balls, banks, I/O standards and clock constraints.
define pack_run
$(CI_DIR)/$(1)/pack.hash: $(SYNTH_DIR)/linked-$(1).json $(LPF_FILES) flow-force
	@$$(STAMP) $$@ --tool "$$(NEXTPNR) --version" --text "$$(DEVICE_OPTIONS) --pack-only" \
	    $(SYNTH_DIR)/linked-$(1).json $$(LPF_FILES)

$(CI_DIR)/$(1)/packed.json: $(CI_DIR)/$(1)/pack.hash
	@rm -f $(CI_DIR)/$(1)/check.txt $(CI_DIR)/$(1)/report.json $(CI_DIR)/$(1)/pack.log
	$$(NEXTPNR) $$(DEVICE_OPTIONS) --json $(SYNTH_DIR)/linked-$(1).json $$(addprefix --lpf ,$$(LPF_FILES)) \
	    --pack-only --report $(CI_DIR)/$(1)/report.json --write $$@.partial -q -l $(CI_DIR)/$(1)/pack.log
	mv $$@.partial $$@

$(CI_DIR)/$(1)/scripts.hash: flow-force
	@$$(STAMP) $$@ $$(FLOW)/check_constraints.py $$(FLOW)/pinplan.py

$(CI_DIR)/$(1)/check.txt: $(CI_DIR)/$(1)/packed.json $(CI_DIR)/$(1)/scripts.hash
	$$(PYTHON) $$(FLOW)/check_constraints.py --iodb $$(IODB) --netlist $(SYNTH_DIR)/linked-$(1).json \
	    $$(addprefix --lpf ,$$(LPF_FILES)) --packed $$< --report $(CI_DIR)/$(1)/report.json \
	    --log $(CI_DIR)/$(1)/pack.log --out $$@
endef

$(foreach variant,$(ALL_VARIANTS),$(eval $(call pack_run,$(variant))))

# Both variants and the engine stub are packed with the shell bound to the
# lock as in a run of make pnr: the floorplan's pre-pack step, the packer and
# its pre-place step, which binds the lock. nextpnr runs the pre-place hook
# only before placement, so the steps run as scripts, and locked_pack.py
# also records the BEL of every bound cell for the comparison.
COMPARED    := forward proximity stub
LOCKED_PACK := --run $(FLOORPLAN) --run $(FLOW)/locked_pack.py --run $(FLOORPLAN) --run $(FLOW)/locked_pack.py

define locked_pack
$(CI_DIR)/$(1)/locked.hash: $(SYNTH_DIR)/linked-$(1).json $(LPF_FILES) $(SHELL_LOCK) flow-force
	@$$(STAMP) $$@ --tool "$$(NEXTPNR) --version" --text "$$(DEVICE_OPTIONS) $$(LOCKED_PACK)" \
	    $(SYNTH_DIR)/linked-$(1).json $$(LPF_FILES) $$(SHELL_LOCK) $$(FLOORPLAN) $$(FLOW)/locked_pack.py

$(CI_DIR)/$(1)/locked.json: $(CI_DIR)/$(1)/locked.hash
	SHELL_LOCK=$$(SHELL_LOCK) $$(NEXTPNR) $$(DEVICE_OPTIONS) --json $(SYNTH_DIR)/linked-$(1).json \
	    $$(addprefix --lpf ,$$(LPF_FILES)) $$(LOCKED_PACK) --write $$@.partial -q -l $(CI_DIR)/$(1)/locked.log
	mv $$@.partial $$@
endef

$(foreach variant,$(COMPARED),$(eval $(call locked_pack,$(variant))))

# The committed lock's shell cells by the detour check of the lock run
$(CI_DIR)/detour.txt: $(CI_DIR)/$(SHELL_VARIANT)/locked.json $(DETOUR)
	$(PYTHON) $(DETOUR) --placed $< --cells shell --held $(SHELL_LOCK) --out $@ > $@.log || { tail -n 30 $@.log; exit 1; }

$(CI_DIR)/shell-compare.txt: $(foreach variant,$(COMPARED),$(CI_DIR)/$(variant)/locked.json) $(FLOW)/shell_compare.py
	$(PYTHON) $(FLOW)/shell_compare.py $(filter %.json,$^) --labels $(COMPARED) --out $@

ci-pack: $(foreach variant,$(VARIANTS),$(CI_DIR)/$(variant)/check.txt $(SYNTH_DIR)/boundary-$(variant).txt \
    $(SYNTH_DIR)/engine-check-$(variant).txt) $(SYNTH_DIR)/boundary-stub.txt $(SYNTH_DIR)/engine-check-stub.txt \
    $(CI_DIR)/shell-compare.txt $(CI_DIR)/detour.txt
	@for check in $^; do echo "$$check: $$(tail -n 1 $$check)"; done

# ----------------------------------------------------------------------------
# Interface timing budgets from a routed run
# ----------------------------------------------------------------------------

# The run folder must hold placed.json and routed.sdf (nextpnr --write and
# --sdf). The tables of specification section 17 are this target's output.
.PHONY: io-budget

IO_BUDGET_RUN   ?= $(PNR_DIR)/forward-s$(SEED)
IO_BUDGET_LABEL ?= $(notdir $(IO_BUDGET_RUN))

io-budget:
	$(PYTHON) $(FLOW)/io_budget.py --run $(IO_BUDGET_RUN) --label "$(IO_BUDGET_LABEL)" --rst doc/io_budget.rst

# ----------------------------------------------------------------------------
# Hold violators by placement
# ----------------------------------------------------------------------------

hold-tiles:
	@mkdir -p $(RELEASE_DIR)
	$(PYTHON) $(FLOW)/hold_tiles.py $(foreach dir,$(RELEASE_RUNS),--run $(dir)) \
	    --out $(RELEASE_DIR)/hold-tiles.txt --endpoints $(RELEASE_DIR)/hold-tiles-endpoints.tsv

# Engine boundary hold with the skew only between tiles, on the release runs
# or the routed runs given in BOUNDARY_RUNS
.PHONY: boundary-hold

BOUNDARY_RUNS ?= $(RELEASE_RUNS)

boundary-hold:
	@mkdir -p $(RELEASE_DIR)
	$(PYTHON) $(FLOW)/boundary_hold.py $(foreach dir,$(BOUNDARY_RUNS),--run $(dir)) --distances \
	    --out $(RELEASE_DIR)/boundary-hold.txt --pairs $(RELEASE_DIR)/boundary-hold-pairs.tsv

# ----------------------------------------------------------------------------
# Flow self-test
# ----------------------------------------------------------------------------

flow-test:
	$(PYTHON) -m pytest -q tests/flow

# ----------------------------------------------------------------------------
# Release: every full-size check from a clean checkout, one verdict table
# ----------------------------------------------------------------------------

.PHONY: release

RELEASE_DIR    := $(BUILD)/release
comma          := ,
empty          :=
space          := $(empty) $(empty)
file_list       = $(subst $(space),$(comma),$(strip $(1)))

# name, command: runs a simulation target and writes the tail of its output
# with a PASS or FAIL line from its exit status
define release_step
$(RELEASE_DIR)/$(1).txt:
	@mkdir -p $(RELEASE_DIR)
	$(2) > $(RELEASE_DIR)/$(1).log 2>&1; status=$$$$?; tail -n 20 $(RELEASE_DIR)/$(1).log > $$@; \
	if [ $$$$status -eq 0 ]; then echo "PASS: $$$$(grep -v '^make' $(RELEASE_DIR)/$(1).log | tail -n 1)" >> $$@; \
	else echo "FAIL: exit status $$$$status, see $(RELEASE_DIR)/$(1).log" >> $$@; fi
endef

RELEASE_STEPS := fullrate calibration settings-cases coverage netlist-smoke-forward netlist-smoke-proximity \
    four-state phy-defaults

# The calibration figure is the last line that the model tool prints
CALIBRATION_TESTS  = $(PYTHON) -m pytest -q model/tests -k calibration
CALIBRATION_FIGURE = $(PYTHON) model/tools/snr_report.py --calibration --variants forward proximity

$(eval $(call release_step,fullrate,$(MAKE) --no-print-directory fullrate))
$(eval $(call release_step,calibration,\
    ($(CALIBRATION_TESTS) && $(CALIBRATION_FIGURE) > $(RELEASE_DIR)/calibration-figure.txt)))
# Every top-level case of the calibration and the threshold profile, full
# geometries included, and the engine testbench at both full geometries
SETTINGS_CASES = $(basename $(notdir $(wildcard tests/cases/top/cal_*.json tests/cases/top/profile_*.json)))
$(eval $(call release_step,settings-cases,\
    (bash tests/top/run.sh $(SETTINGS_CASES) && bash tests/engine/run.sh forward && \
     bash tests/engine/run.sh proximity && \
     echo "$(words $(SETTINGS_CASES)) top-level cases and the engine testbench at both full geometries pass")))
$(eval $(call release_step,coverage,$(MAKE) --no-print-directory coverage))
$(eval $(call release_step,netlist-smoke-forward,bash tests/netlist/run.sh forward))
$(eval $(call release_step,netlist-smoke-proximity,bash tests/netlist/run.sh proximity))
$(eval $(call release_step,four-state,$(MAKE) --no-print-directory four-state four-state-selftest))
$(eval $(call release_step,phy-defaults,$(MAKE) --no-print-directory phy-defaults))

$(RELEASE_DIR)/io-budget-%.txt: $(PNR_DIR)/%-s$(SEED)/done
	@mkdir -p $(RELEASE_DIR)
	$(PYTHON) $(FLOW)/io_budget.py --run $(PNR_DIR)/$*-s$(SEED) --label "$*-s$(SEED)" \
	    --rst $(RELEASE_DIR)/io-budget-$*.rst --verdict $@ > /dev/null

RELEASE_TARGETS = $(foreach step,$(RELEASE_STEPS),$(RELEASE_DIR)/$(step).txt) $(RELEASE_PNR_TARGETS) \
    $(foreach variant,$(VARIANTS),$(RELEASE_DIR)/io-budget-$(variant).txt) \
    $(foreach variant,$(COMPARED),$(SYNTH_DIR)/boundary-$(variant).txt) $(CI_DIR)/shell-compare.txt

# Every check runs even when another fails, and the verdict is pass only if
# every row passes. Synthesis comes first, because the netlist smoke test runs
# make synth in a make of its own, which would otherwise write the same
# netlists in parallel.
release:
	rm -f $(foreach step,$(RELEASE_STEPS),$(RELEASE_DIR)/$(step).txt) $(RELEASE_DIR)/calibration-figure.txt \
	    $(RELEASE_DIR)/seeds.txt $(RELEASE_DIR)/hold.txt $(RELEASE_DIR)/tile-*.txt $(RELEASE_DIR)/io-budget-*.txt \
	    $(RELEASE_DIR)/fullrate-figure.txt $(RELEASE_DIR)/detection-pass-*.txt $(RELEASE_DIR)/verdict.md \
	    $(SYNTH_DIR)/boundary-*.txt \
	    $(CI_DIR)/shell-compare.txt
	$(MAKE) synth
	-$(MAKE) -k $(RELEASE_TARGETS)
	-$(SEED_VERDICT) --out $(RELEASE_DIR)/seeds.txt
	-$(HOLD_SUMMARY) --out $(RELEASE_DIR)/hold.txt
	-$(TILE_SUMMARY) hold --out $(RELEASE_DIR)/tile-hold.txt
	-$(TILE_SUMMARY) setup --out $(RELEASE_DIR)/tile-setup.txt
	-$(TILE_SUMMARY) seeds --out $(RELEASE_DIR)/tile-seeds.txt
	-$(PYTHON) $(FLOW)/fullrate_figure.py $(RELEASE_DIR)/fullrate.log --out $(RELEASE_DIR)/fullrate-figure.txt \
	    $(foreach variant,$(VARIANTS),--detection-pass $(variant)=$(RELEASE_DIR)/detection-pass-$(variant).txt)
	@for dir in $(RELEASE_RUNS); do \
	    variant=$$(basename $$dir | sed 's/-s[0-9]*$$//'); \
	    if [ -f $$dir/$$variant.bit ]; then echo "packed  $$dir/$$variant.bit"; \
	    else echo "missing $$dir/$$variant.bit"; fi; \
	done > $(RELEASE_DIR)/bitstreams.txt; \
	if grep -q '^missing' $(RELEASE_DIR)/bitstreams.txt; then echo "FAIL: a run left no bitstream"; \
	else echo "PASS: $(words $(RELEASE_RUNS)) bitstreams packed"; fi >> $(RELEASE_DIR)/bitstreams.txt
	$(PYTHON) $(FLOW)/release.py --commit "$$(git rev-parse --short HEAD)" --out $(RELEASE_DIR)/verdict.md \
	    --row "Full-length runs=$(RELEASE_DIR)/fullrate.txt" \
	    --figure "Full-length runs=$(RELEASE_DIR)/fullrate-figure.txt" \
	    $(foreach variant,$(VARIANTS),--row "Pass with the largest detection windows, $(variant)=$(RELEASE_DIR)/detection-pass-$(variant).txt") \
	    --row "Calibration acceptance tests=$(RELEASE_DIR)/calibration.txt" \
	    --figure "Calibration acceptance tests=$(RELEASE_DIR)/calibration-figure.txt" \
	    --row "Calibration and threshold profile cases, full geometries included=$(RELEASE_DIR)/settings-cases.txt" \
	    --row "Engine boundary rule, both variants and the engine stub=$(call file_list,$(foreach variant,$(COMPARED),$(SYNTH_DIR)/boundary-$(variant).txt))" \
	    --row "Packed shell equal with both engines and the stub=$(CI_DIR)/shell-compare.txt" \
	    --row "Committed seed and one other meet every clock, setup and hold=$(RELEASE_DIR)/seeds.txt" \
	    --row "Hold with clock skew, every run=$(RELEASE_DIR)/hold.txt" \
	    --row "Hold with the tile model, every run=$(RELEASE_DIR)/tile-hold.txt" \
	    --row "Setup with the tile model, every run=$(RELEASE_DIR)/tile-setup.txt" \
	    --row "Committed seed and one other with the tile model=$(RELEASE_DIR)/tile-seeds.txt" \
	    --row "Clock domain crossings, every run=$(call file_list,$(addsuffix /cdc.txt,$(RELEASE_RUNS)))" \
	    --row "Pins, standards and clock constraints=$(call file_list,$(addsuffix /check.txt,$(RELEASE_RUNS)))" \
	    --row "Anchored cube EBRs, lane EBRs, table RAMs and multipliers in their bands=$(call file_list,$(addsuffix /floorplan.txt,$(RELEASE_RUNS)))" \
	    --row "Shell equal to the committed lock=$(call file_list,$(addsuffix /lock-check.txt,$(RELEASE_RUNS)))" \
	    --row "Shell equal in both variants=$(call file_list,$(foreach seed,$(RELEASE_SEEDS),$(PNR_DIR)/shell-compare-s$(seed).txt))" \
	    $(foreach variant,$(VARIANTS),--row "Interface timing budgets, $(variant)=$(RELEASE_DIR)/io-budget-$(variant).txt") \
	    --row "Line coverage of at least 90 %=$(RELEASE_DIR)/coverage.txt" \
	    --row "Netlist smoke test=$(RELEASE_DIR)/netlist-smoke-forward.txt,$(RELEASE_DIR)/netlist-smoke-proximity.txt" \
	    --row "Four-state run after reset=$(RELEASE_DIR)/four-state.txt" \
	    --row "PHY reset and wait at the default counts=$(RELEASE_DIR)/phy-defaults.txt" \
	    --row "Bitstreams=$(RELEASE_DIR)/bitstreams.txt"
