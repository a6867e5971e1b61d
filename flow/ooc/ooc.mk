# ============================================================================
# ooc.mk
# Out-of-context place and route of single units
# ============================================================================

OOC_DIR     := $(BUILD)/ooc
# After placement each run moves the cells that lie outside the box of their
# neighbours or beyond the reach of their block RAM, as a device run does
OOC_OPTIONS := --out-of-context --timing-allow-fail --lpf-allow-unconstrained --pre-route $(FLOW)/detour_repair.py
OOC_SCRIPTS := $(FLOW)/ooc/synth_unit.tcl $(FLOW)/ooc/cut_io.py

# Each seed is a run of its own, and nextpnr takes one core, so seeds can run
# side by side with make -j. Every seed of every unit must meet its target.
OOC_SEEDS   ?= 1

.PHONY: ooc ooc-engine

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

OOC_UNITS        := lane-forward lane-proximity cal-build-forward cal-build-proximity profile-forward \
    profile-proximity detect-forward detect-proximity cube link sched eth
OOC_ENGINE_UNITS := engine-forward engine-proximity

OOC_TOP_lane-forward                := rdp_lane
OOC_TOP_lane-proximity              := rdp_lane
OOC_TOP_cal-build-forward           := rdp_cal_build
OOC_TOP_cal-build-proximity         := rdp_cal_build
OOC_TOP_profile-forward             := rdp_profile
OOC_TOP_profile-proximity           := rdp_profile
OOC_TOP_detect-forward              := rdp_detect
OOC_TOP_detect-proximity            := rdp_detect
OOC_TOP_cube                        := rdp_cube
OOC_TOP_link                        := rdp_link_path
OOC_TOP_sched                       := rdp_frame_sched
OOC_TOP_eth                         := rdp_ethernet
OOC_TOP_engine-forward              := rdp_engine
OOC_TOP_engine-proximity            := rdp_engine

OOC_PARAMETERS_lane-forward         := LOG2N=5,NTX=2
OOC_PARAMETERS_lane-proximity       := LOG2N=6,NTX=3
OOC_PARAMETERS_cal-build-forward    := LOG2N=5,NTX=2
OOC_PARAMETERS_cal-build-proximity  := LOG2N=6,NTX=3
OOC_PARAMETERS_profile-forward      := NR=192
OOC_PARAMETERS_profile-proximity    := NR=64
OOC_PARAMETERS_detect-forward       := NR=192,ND=32
OOC_PARAMETERS_detect-proximity     := NR=64,ND=64
OOC_PARAMETERS_engine-forward       := VARIANT=1
OOC_PARAMETERS_engine-proximity     := VARIANT=2

OOC_LPF_lane-forward                := $(FLOW)/ooc/proc.lpf
OOC_LPF_lane-proximity              := $(FLOW)/ooc/proc.lpf
OOC_LPF_cal-build-forward           := $(FLOW)/ooc/proc.lpf
OOC_LPF_cal-build-proximity         := $(FLOW)/ooc/proc.lpf
OOC_LPF_profile-forward             := $(FLOW)/ooc/proc.lpf
OOC_LPF_profile-proximity           := $(FLOW)/ooc/proc.lpf
OOC_LPF_detect-forward              := $(FLOW)/ooc/proc.lpf
OOC_LPF_detect-proximity            := $(FLOW)/ooc/proc.lpf

# The static placer did not converge on the profile's 70 cells on two of six
# seeds (a third of the flip-flops still overlapping after 8,900 iterations),
# so those units are placed by the heap placer.
OOC_PLACER                          := static
OOC_PLACER_profile-forward          := heap
OOC_PLACER_profile-proximity        := heap
OOC_LPF_cube                        := $(FLOW)/ooc/proc.lpf
OOC_LPF_link                        := $(FLOW)/ooc/link.lpf
OOC_LPF_sched                       := $(FLOW)/ooc/proc.lpf
OOC_LPF_eth                         := $(FLOW)/ooc/eth.lpf
OOC_LPF_engine-forward              := $(FLOW)/ooc/proc.lpf
OOC_LPF_engine-proximity            := $(FLOW)/ooc/proc.lpf

# ----------------------------------------------------------------------------
# Synthesis, place and route of one unit
# ----------------------------------------------------------------------------

# unit
define ooc_unit
$(OOC_DIR)/$(1)/synth.hash: flow-force
	@mkdir -p $$(dir $$@)
	@$$(STAMP) $$@ --tool "$$(YOSYS) -V" --text "$$(OOC_TOP_$(1)) $$(or $$(OOC_PARAMETERS_$(1)),-)" \
	    --list $$(SHELL_LIST) --list $$(ENGINE_LIST) $$(RTL_HEADERS) $$(OOC_SCRIPTS)

$(OOC_DIR)/$(1)/netlist.json: $(OOC_DIR)/$(1)/synth.hash
	$$(YOSYS) -q -l $(OOC_DIR)/$(1)/synth.log -p "tcl $$(FLOW)/ooc/synth_unit.tcl $$(OOC_TOP_$(1)) \
	    $$(or $$(OOC_PARAMETERS_$(1)),-) $$@.full $$(SHELL_LIST) $$(ENGINE_LIST)"
	$$(PYTHON) $$(FLOW)/ooc/cut_io.py --top $$(OOC_TOP_$(1)) --in $$@.full --out $$@ > $(OOC_DIR)/$(1)/cut.txt
	@rm -f $$@.full
endef

$(foreach unit,$(OOC_UNITS) $(OOC_ENGINE_UNITS),$(eval $(call ooc_unit,$(unit))))

# unit, seed
define ooc_run
$(OOC_DIR)/$(1)/s$(2)/pnr.hash: $(OOC_DIR)/$(1)/netlist.json $$(OOC_LPF_$(1)) flow-force
	@mkdir -p $$(dir $$@)
	@$$(STAMP) $$@ --tool "$$(NEXTPNR) --version" \
	    --text "$$(DEVICE_OPTIONS) $$(OOC_OPTIONS) --placer $$(or $$(OOC_PLACER_$(1)),$$(OOC_PLACER)) --seed $(2)" \
	    $(OOC_DIR)/$(1)/netlist.json $$(OOC_LPF_$(1)) $$(FLOW)/detour_repair.py $$(FLOW)/detour.py $$(FLOW)/floorplan.py

$(OOC_DIR)/$(1)/s$(2)/report.json: $(OOC_DIR)/$(1)/s$(2)/pnr.hash
	@rm -f $$@ $(OOC_DIR)/$(1)/s$(2)/pnr.log
	DETOUR_REPORT=$(OOC_DIR)/$(1)/s$(2)/repair.txt $$(NEXTPNR) $$(DEVICE_OPTIONS) --json $(OOC_DIR)/$(1)/netlist.json \
	    --lpf $$(OOC_LPF_$(1)) \
	    $$(OOC_OPTIONS) --placer $$(or $$(OOC_PLACER_$(1)),$$(OOC_PLACER)) --seed $(2) --report $$@.partial \
	    -q -l $(OOC_DIR)/$(1)/s$(2)/pnr.log \
	    > $(OOC_DIR)/$(1)/s$(2)/pnr.out 2>&1 || { tail -n 5 $(OOC_DIR)/$(1)/s$(2)/pnr.log; exit 1; }
	mv $$@.partial $$@
endef

$(foreach unit,$(OOC_UNITS) $(OOC_ENGINE_UNITS),$(foreach seed,$(OOC_SEEDS),\
    $(eval $(call ooc_run,$(unit),$(seed)))))

# ----------------------------------------------------------------------------
# Table and verdict
# ----------------------------------------------------------------------------

ooc_runs = $(foreach unit,$(1),$(foreach seed,$(OOC_SEEDS),$(OOC_DIR)/$(unit)/s$(seed)/report.json))
ooc_rows = $(foreach unit,$(1),$(foreach seed,$(OOC_SEEDS),\
    --unit $(unit)-s$(seed) $(OOC_DIR)/$(unit)/s$(seed) $(OOC_LPF_$(unit))))

ooc: $(call ooc_runs,$(OOC_UNITS))
	$(PYTHON) $(FLOW)/ooc/ooc_report.py $(call ooc_rows,$(OOC_UNITS)) --out $(OOC_DIR)/summary.txt

# The whole engine of each variant, which is larger than a unit and slower
# to route, so it stays out of the ooc target
ooc-engine: $(call ooc_runs,$(OOC_ENGINE_UNITS))
	$(PYTHON) $(FLOW)/ooc/ooc_report.py $(call ooc_rows,$(OOC_ENGINE_UNITS)) --out $(OOC_DIR)/engine-summary.txt
