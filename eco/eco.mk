# ==============================================================================
# eco.mk
# Release 1.1 patch, its checks and sign-off
# ==============================================================================

ECO_PATCH    = eco/release_1_1.patch
ECO_TREE     = build/eco/tree
ECO_FROZEN   = build/eco/frozen
ECO_BUILD    = build/eco/flow
ECO_RESULTS  = $(ECO_BUILD)/results/asap7/pcie_rx_tile/base
ECO_CONFIG   = signoff/pcie_rx_tile_eco.toml
ECO_SIGNOFF  = signoff run $(ECO_CONFIG) -j $(JOBS)
ECO_SOURCES  = rtl model tb tests design.json
# Name of the ECO run whose figures the generated documents carry
ECO_RUN     ?= E6

.PHONY: eco-fixed-wires-case eco-tree eco-frozen-tree eco-model-test eco-function eco-frozen-bench eco-frozen-bench-case eco-fourstate \
        eco-signoff eco-views eco-scan-flush eco-clock-report

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------
# The copy is made afresh each time, so that a file that the patch stops
# touching returns to its release state.
eco-tree:
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r $(ECO_SOURCES) $(ECO_TREE)/
	patch --directory=$(ECO_TREE) --strip=1 --forward --batch --no-backup-if-mismatch \
	  --reject-file=- --input=$(CURDIR)/$(ECO_PATCH)
	mv $(ECO_TREE)/design.json $(ECO_TREE)/design.source.json
	python3 eco/relocate_design.py $(ECO_TREE)

# Release 1.1's testbench, model and cases on release 1.0's RTL
eco-frozen-tree: eco-tree
	rm -rf $(ECO_FROZEN)
	mkdir -p $(ECO_FROZEN)
	cp -r $(ECO_TREE)/model $(ECO_TREE)/tb $(ECO_TREE)/tests $(ECO_TREE)/design.source.json $(ECO_FROZEN)/
	python3 eco/relocate_design.py $(ECO_FROZEN) --rtl-from design.json

# ------------------------------------------------------------------------------
# Function checks
# ------------------------------------------------------------------------------
eco-model-test: eco-tree
	cd $(ECO_TREE) && python3 -m pytest -q tests/test_model.py

eco-function: eco-tree
	$(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/eco_function

# The bench of release 1.1 must fail on release 1.0's RTL in the counting
# part of framing_8b10b alone. The judge must reject the patched RTL's run,
# where every run passes.
eco-frozen-bench: eco-frozen-tree
	-$(ECO_SIGNOFF) -D tree=$(ECO_FROZEN) --only lock,design,bench --out build/signoff/eco_frozen_bench \
	  > build/eco/frozen_bench.log 2>&1
	python3 eco/check_frozen_bench.py build/signoff/eco_frozen_bench

eco-frozen-bench-case:
	@if python3 eco/check_frozen_bench.py build/signoff/eco_function > build/eco/frozen_bench_case.log 2>&1; then \
	   cat build/eco/frozen_bench_case.log; echo "eco-frozen-bench-case: the patched RTL's run passed"; exit 1; fi
	@grep -q "^frozen-bench: run/test=framing_8b10b is pass" build/eco/frozen_bench_case.log \
	   || { cat build/eco/frozen_bench_case.log; echo "eco-frozen-bench-case: rejected for another reason"; exit 1; }
	@echo "eco-frozen-bench-case: the patched RTL's run rejected as expected"

# The held clock wires' write-back must name a wire whose geometry changed.
# It reads release 1.0's final database, so CI, which builds no final
# database, does not run it.
# The conflict test must leave free a wire that ends on a changed cell.
eco-fixed-wires-case: $(FLOW_RESULTS)/6_final.odb
	ECO_FIXED_WIRES_ODB=$(FLOW_RESULTS)/6_final.odb ECO_FIXED_WIRES_TCL=eco/fixed_wires.tcl \
	  openroad -exit -no_splash tests/cases/eco_fixed_wires/moved_point.tcl 2>&1 | grep -E '^(eco11|moved_point):'; \
	  exit $${PIPESTATUS[0]}
	ECO_FIXED_WIRES_ODB=$(FLOW_RESULTS)/6_final.odb ECO_FIXED_WIRES_TCL=eco/fixed_wires.tcl \
	  openroad -exit -no_splash tests/cases/eco_fixed_wires/over_cell.tcl 2>&1 | grep -E '^(eco11|over_cell):'; \
	  exit $${PIPESTATUS[0]}

eco-fourstate: eco-tree
	BUILD_DIR=$(CURDIR)/build/eco/fourstate DESIGN_JSON=$(ECO_TREE)/design.json \
	  FOURSTATE_BENCH=$(ECO_TREE)/tests/fourstate/fourstate_tb.sv bash scripts/fourstate_sim.sh

# ------------------------------------------------------------------------------
# Own checks of the ECO's database
# ------------------------------------------------------------------------------
# The removed registers that the import keeps as clock loads are out of every
# chain; the import names each, and the flush accepts them only with their
# data and scan inputs tied low and their outputs open.
ECO_OFF_CHAIN = build/eco/scan_flush/off_chain.txt

eco-scan-flush:
	@mkdir -p $(dir $(ECO_OFF_CHAIN))
	@test -f $(ECO_BUILD)/eco11_chains.log || { echo "eco-scan-flush: $(ECO_BUILD)/eco11_chains.log is missing"; exit 1; }
	@sed -n 's/^eco11: scan register \(.*\) kept as a clock load without a function$$/\1  kept as a clock load of a chain end'"'"'s clock net (specification, section 11.2)/p' \
	   $(ECO_BUILD)/eco11_chains.log > $(ECO_OFF_CHAIN)
	$(MAKE) --no-print-directory scan-flush SCAN_FLUSH_DIR=build/eco/scan_flush FLOW_RESULTS=$(ECO_RESULTS) \
	  OFF_CHAIN=$(ECO_OFF_CHAIN)

eco-clock-report:
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT_RUN=$(ECO_RUN) \
	  CLOCK_REPORT_ODB=$(ECO_RESULTS)/6_final.odb \
	  CLOCK_REPORT_SPEF_DIR=build/signoff/pcie_rx_tile_eco/parasitics \
	  CLOCK_REPORT_DIR=build/eco/reports CLOCK_REPORT_DOC=build/eco/reports/skew_table.rst

eco-views:
	$(MAKE) --no-print-directory views VIEWS_DIR=build/eco/views FLOW_RESULTS=$(ECO_RESULTS) \
	  FLOW_BUILD=$(ECO_BUILD)

# ------------------------------------------------------------------------------
# Sign-off of the ECO's database
# ------------------------------------------------------------------------------
# The whole sign-off run, then the own checks, as for release 1.0. Every part
# runs, and the target fails if any part fails.
eco-signoff: eco-layout eco-views
	@status=0; \
	 $(ECO_SIGNOFF) --out build/signoff/pcie_rx_tile_eco | tee build/eco/signoff.log || status=1; \
	 tail -n 1 build/eco/signoff.log | grep -q '^SIGNOFF PASS' || status=1; \
	 $(MAKE) --no-print-directory eco-clock-report || status=1; \
	 $(MAKE) --no-print-directory eco-scan-flush || status=1; \
	 $(MAKE) --no-print-directory eco-fourstate || status=1; \
	 $(MAKE) --no-print-directory views-compare || status=1; \
	 exit $$status
