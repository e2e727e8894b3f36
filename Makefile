# ============================================================================
# Makefile
# Build, check and sign-off targets of pcie_rx_tile
# ============================================================================

SHELL   := /bin/bash
JOBS    ?= 8
CONFIG  := signoff/pcie_rx_tile.toml
SIGNOFF := signoff run $(CONFIG) -j $(JOBS)

.DEFAULT_GOAL := all

include flow/flow.mk
include flow/scan_flush.mk
include flow/clock_report.mk

.PHONY: all ci model-test cases function early fourstate

all: flow-place

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------

model-test:
	python3 -m pytest -q tests/test_model.py

cases:
	python3 tests/gen_cases.py

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

fourstate:
	bash scripts/fourstate_sim.sh

# ----------------------------------------------------------------------------
# Constraints and taps on the globally placed database
# ----------------------------------------------------------------------------

early: flow-global-place
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: model-test function fourstate scan-flush-case clock-report-case flow-ci early
