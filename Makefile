# ============================================================================
# Makefile
# Build, check and sign-off targets of pcie_rx_tile
# ============================================================================

SHELL   := /bin/bash
JOBS    ?= 8
CONFIG  := signoff/pcie_rx_tile.toml
# Name of the run whose figures the generated hand-off documents carry
RUN     ?= C12
SIGNOFF := signoff run $(CONFIG) -j $(JOBS)

.DEFAULT_GOAL := all

include flow/flow.mk
include flow/trace.mk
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
# checks that it does not make. The clock report reads the parasitics that the
# sign-off run extracts. Every part runs, and the target fails if any fails.
# SIGNOFF_ARGS passes options such as --release or --record.
SIGNOFF_ARGS ?=

signoff: flow-final views
	@status=0; \
	 $(SIGNOFF) $(SIGNOFF_ARGS) --out build/signoff/pcie_rx_tile > build/signoff.log 2>&1 || status=1; \
	 cat build/signoff.log; \
	 tail -n 1 build/signoff.log | grep -q '^SIGNOFF PASS' || status=1; \
	 $(MAKE) --no-print-directory clock-report CLOCK_REPORT_RUN=$(RUN) || status=1; \
	 $(MAKE) --no-print-directory scan-flush || status=1; \
	 $(MAKE) --no-print-directory fourstate || status=1; \
	 exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# CI runs in two rounds of parts that share no files. In the first, the flow
# to global placement takes its NUM_CORES of 8 and the function checks take
# 7, which fills the 15 cores of a CI machine. The second starts when both
# have passed and judges the placed database, the flow's own checks on 8
# cores beside the early sign-off on 7. Each part is a serial make with a log
# of its own, which is printed if the part fails, and any failure fails ci.

CI_DIR           = build/ci
CI_FLOW          = flow-global-place
CI_FUNCTION      = model-test function fourstate scan-flush-case clock-report-case views-check-abstract-case \
                   views-check-sdc-case
CI_FLOW_CHECKS   = flow-ci
CI_EARLY         = early
CI_FUNCTION_JOBS = 7
CI_EARLY_JOBS    = 7

# A part is given as log name, colon, make arguments. Each part gets a process
# group of its own (set -m), so that an interrupt also stops its tools. No
# part may run make in parallel, because a flow stage hands several goals to
# one ORFS make.
ci:
	@mkdir -p $(CI_DIR)
	@set -m; \
	 start=$$(date +%s); \
	 side_by_side() { \
	   local -A part; local item pid result log status=0; \
	   for item in "$$@"; do \
	     $(MAKE) --no-print-directory -j1 $${item#*:} < /dev/null > $(CI_DIR)/$${item%%:*}.log 2>&1 & \
	     part[$$!]=$${item%%:*}; \
	     echo "ci: $${item%%:*} started, log in $(CI_DIR)/$${item%%:*}.log"; \
	   done; \
	   trap 'kill -- $$(printf -- "-%s " "$${!part[@]}") 2> /dev/null; exit 130' INT TERM; \
	   while [ $${#part[@]} -gt 0 ]; do \
	     wait -n -p pid "$${!part[@]}"; result=$$?; \
	     log=$(CI_DIR)/$${part[$$pid]}.log; \
	     if [ $$result -eq 0 ]; then \
	       grep -E '^(flow: |ci_checks: |check_floorplan: |SIGNOFF |FOURSTATE |[0-9]+ passed|[a-z-]+-case: )' $$log; \
	       echo "ci: $${part[$$pid]} passed at $$(( $$(date +%s) - start )) s"; \
	     else \
	       echo "==== $$log"; cat $$log; echo "==== end of $$log"; \
	       echo "ci: $${part[$$pid]} failed with exit $$result at $$(( $$(date +%s) - start )) s"; \
	       status=1; \
	     fi; \
	     unset "part[$$pid]"; \
	   done; \
	   trap - INT TERM; \
	   return $$status; \
	 }; \
	 side_by_side "flow:$(CI_FLOW)" "function:$(CI_FUNCTION) JOBS=$(CI_FUNCTION_JOBS)" \
	   && side_by_side "flow-checks:$(CI_FLOW_CHECKS)" "early:$(CI_EARLY) JOBS=$(CI_EARLY_JOBS)" \
	   || { echo "ci: FAIL"; exit 1; }; \
	 echo "ci: PASS after $$(( $$(date +%s) - start )) s"
