# ==============================================================================
# clock_report.mk
# Clock, hold-buffer, Vt and utilization report targets
# ==============================================================================

CLOCK_REPORT_ODB      ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_REPORT_SPEF_DIR ?= build/signoff/pcie_rx_tile/parasitics
CLOCK_REPORT_DIR      ?= build/reports
CLOCK_REPORT_CASE     ?= $(CLOCK_REPORT_DIR)/clock_report_case

# Sign-off names its ASAP7 corners SS and FF and writes one SPEF for each.
CLOCK_REPORT_SPEFS     = slow:SS fast:FF

CLOCK_REPORT = openroad -no_splash -exit scripts/clock_report.tcl

# Liberty files of $$corner (slow or fast) as the flow reads them
clock_report_libs = libs=$$($(ORFS) print-$${corner^^}_LIB_FILES | sed -n "s/^$${corner^^}_LIB_FILES: //p"); \
                    test -n "$$libs" || { echo "clock-report: no Liberty files for $$corner"; exit 1; }

.PHONY: clock-report clock-report-case

# ------------------------------------------------------------------------------
# Routed database at both corners
# ------------------------------------------------------------------------------
# Each corner has a session of its own. Both are reported before the target
# fails, and a missing SPEF fails it.
clock-report:
	@mkdir -p $(CLOCK_REPORT_DIR)
	@test -f $(CLOCK_REPORT_ODB) || { echo "clock-report: no $(CLOCK_REPORT_ODB)"; exit 1; }
	@for spef in $(CLOCK_REPORT_SPEFS); do \
	   test -f $(CLOCK_REPORT_SPEF_DIR)/$${spef#*:}.spef \
	     || { echo "clock-report: no $(CLOCK_REPORT_SPEF_DIR)/$${spef#*:}.spef"; exit 1; }; \
	 done
	@status=0; \
	 for spef in $(CLOCK_REPORT_SPEFS); do \
	   corner=$${spef%:*}; \
	   $(clock_report_libs); \
	   report=$(CLOCK_REPORT_DIR)/clock_report_$$corner; \
	   rm -f $$report.txt $$report.log; \
	   start=$$(date +%s); \
	   CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_LIBS="$$libs" CLOCK_REPORT_ODB=$(CLOCK_REPORT_ODB) \
	   CLOCK_REPORT_SPEF=$(CLOCK_REPORT_SPEF_DIR)/$${spef#*:}.spef CLOCK_REPORT_SDC=constraints/func.sdc \
	   CLOCK_REPORT_OUT=$$report.txt $(CLOCK_REPORT) > $$report.log 2>&1 || status=1; \
	   cat $$report.txt 2>/dev/null || tail -n 20 $$report.log; \
	   echo "clock-report: $$corner took $$(( $$(date +%s) - start )) s"; \
	 done; \
	 exit $$status

# ------------------------------------------------------------------------------
# Bad input
# ------------------------------------------------------------------------------
# The small block of tests/cases/clock_report has a slow, unbalanced tree, a
# late RAM read clock, too many hold buffers and mostly SLVT cells. The report
# must fail it for each of those, and must stop with an error rather than a
# verdict when its SPEF is missing.
CLOCK_REPORT_CASE_FAILURES = insertion:core_clk skew:core_clk offsets:1 hold_buffers slvt_share

clock-report-case:
	@rm -rf $(CLOCK_REPORT_CASE)
	@mkdir -p $(CLOCK_REPORT_CASE)
	@CASE_ODB=$(CLOCK_REPORT_CASE)/bad_tree.odb openroad -no_splash -exit \
	   tests/cases/clock_report/bad_tree.tcl > $(CLOCK_REPORT_CASE)/bad_tree.log 2>&1 \
	   || { tail -n 20 $(CLOCK_REPORT_CASE)/bad_tree.log; exit 1; }
	@corner=slow; \
	 $(clock_report_libs); \
	 export CLOCK_REPORT_CORNER=slow CLOCK_REPORT_LIBS="$$libs" CLOCK_REPORT_ODB=$(CLOCK_REPORT_CASE)/bad_tree.odb \
	   CLOCK_REPORT_SDC=tests/cases/clock_report/bad_tree.sdc; \
	 CLOCK_REPORT_SPEF=placement CLOCK_REPORT_OUT=$(CLOCK_REPORT_CASE)/placement.txt \
	   $(CLOCK_REPORT) > $(CLOCK_REPORT_CASE)/placement.log 2>&1; \
	 status=$$?; \
	 if [ $$status -ne 1 ]; then \
	   tail -n 20 $(CLOCK_REPORT_CASE)/placement.log; \
	   echo "clock-report-case: bad_tree gave exit $$status, not a failure"; exit 1; \
	 fi; \
	 verdict=$$(tail -n 1 $(CLOCK_REPORT_CASE)/placement.txt); \
	 for item in $(CLOCK_REPORT_CASE_FAILURES); do \
	   [[ " $$verdict " == *" $$item "* ]] \
	     || { echo "clock-report-case: no failure for $$item in '$$verdict'"; exit 1; }; \
	 done; \
	 CLOCK_REPORT_SPEF=$(CLOCK_REPORT_CASE)/missing.spef CLOCK_REPORT_OUT=$(CLOCK_REPORT_CASE)/missing.txt \
	   $(CLOCK_REPORT) > $(CLOCK_REPORT_CASE)/missing.log 2>&1; \
	 status=$$?; \
	 if [ $$status -ne 2 ] || ! tail -n 1 $(CLOCK_REPORT_CASE)/missing.txt | grep -q '^clock_report: ERROR'; then \
	   echo "clock-report-case: a missing SPEF gave exit $$status, not an error"; exit 1; \
	 fi
	@echo "clock-report-case: bad_tree rejected for $(CLOCK_REPORT_CASE_FAILURES) and a missing SPEF"
