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
include flow/views.mk

.PHONY: all ci model-test cases function early fourstate signoff

all: flow-final views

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
# Sign-off
# ----------------------------------------------------------------------------
# The whole run of the sign-off command on the final database, then the own
# checks that it does not make. The clock report reads the parasitics that
# the sign-off run extracts. Every part runs, and the target fails if any
# part fails or is open.

signoff: flow-final views
	@status=0; \
	 $(SIGNOFF) --out build/signoff/pcie_rx_tile | tee build/signoff.log || status=1; \
	 tail -n 1 build/signoff.log | grep -q '^SIGNOFF PASS' || status=1; \
	 $(MAKE) --no-print-directory clock-report || status=1; \
	 $(MAKE) --no-print-directory scan-flush || status=1; \
	 $(MAKE) --no-print-directory fourstate || status=1; \
	 exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: model-test function fourstate scan-flush-case clock-report-case views-check-abstract-case flow-ci early
