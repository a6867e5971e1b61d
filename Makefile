# =============================================================================
# Makefile
# Build, test and implementation targets
# =============================================================================

PYTHON  ?= python3
BUILD   ?= build
export PYTHONPATH := $(CURDIR)/model

.PHONY: test lint docs model-test unit engine-test engine-selftest shell-test tb tb-selftest model clean

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

test: lint docs model-test flow-test unit engine-test engine-selftest shell-test tb tb-selftest mutation ci-pack

lint:
	bash tests/lint.sh

docs:
	$(PYTHON) tests/doc/check_docs.py doc

model-test:
	$(PYTHON) -m pytest -q model/tests

unit:
	bash tests/unit/ecp5/run.sh
	bash tests/unit/engine/run.sh

engine-test:
	bash tests/engine/run.sh test
	ENGINE_DSP_MODEL=1 bash tests/engine/run.sh test
	bash tests/engine/run_netlist.sh test

engine-selftest: engine-test
	bash tests/engine/selftest.sh

shell-test:
	bash tests/shell/link/run.sh
	bash tests/shell/sched/run.sh
	bash tests/shell/eth/run.sh
	bash tests/shell/ctrl/run.sh

tb:
	$(PYTHON) tests/top/make_profile_cases.py --check
	$(PYTHON) tests/top/make_detect_cases.py --check
	bash tests/top/run.sh

tb-selftest: tb
	bash tests/top/selftest.sh

# -----------------------------------------------------------------------------
# Protocol models, outside CI
# -----------------------------------------------------------------------------

model:
	$(MAKE) -C formal model

clean:
	rm -rf $(BUILD)/*

# -----------------------------------------------------------------------------
# Full-geometry runs at the sensor's timing, outside CI
# -----------------------------------------------------------------------------

.PHONY: fullrate

fullrate:
	bash tests/fullrate/run.sh
	bash tests/fullrate/selftest.sh

# -----------------------------------------------------------------------------
# PHY reset and wait at rdp_top's own counts, outside CI
# -----------------------------------------------------------------------------

.PHONY: phy-defaults

phy-defaults:
	bash tests/top/run_phy_defaults.sh

# -----------------------------------------------------------------------------
# Adaptive detection cases on both full geometries, outside CI
# -----------------------------------------------------------------------------

DETECT_CASES = detect_tests detect_plateau detect_wrap detect_targets detect_clutter detect_full \
               detect_registers detect_cut

.PHONY: engine-detect-full engine-detect-forward engine-detect-proximity

engine-detect-full: engine-detect-forward engine-detect-proximity

engine-detect-forward engine-detect-proximity: engine-detect-%:
	ENGINE_CASES="$(DETECT_CASES)" bash tests/engine/run.sh $*

# -----------------------------------------------------------------------------
# Coverage, netlist and four-state runs, outside CI
# -----------------------------------------------------------------------------

.PHONY: coverage four-state four-state-selftest netlist-smoke netlist-smoke-selftest

coverage:
	$(PYTHON) tests/coverage/line_coverage.py --jobs 4

four-state:
	bash tests/fourstate/run.sh

four-state-selftest:
	bash tests/fourstate/selftest.sh

netlist-smoke: synth
	bash tests/netlist/run.sh forward proximity

netlist-smoke-selftest: synth
	bash tests/netlist/selftest.sh

# -----------------------------------------------------------------------------
# Implementation
# -----------------------------------------------------------------------------

include flow/flow.mk
include flow/ooc/ooc.mk
include tests/mutation/mutation.mk
