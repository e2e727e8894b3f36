# ==============================================================================
# scan_flush.mk
# Scan shift simulation of the final netlist
# ==============================================================================

SCAN_FLUSH_DIR   ?= build/scan_flush
SCAN_FLUSH_CASES  = tests/cases/scan_flush
NETLIST          ?= $(SCAN_FLUSH_DIR)/6_final.v
OFF_CHAIN        ?=
SCAN_FLUSH        = FLOW_HOME=$(FLOW_HOME) bash scripts/scan_flush.sh

.PHONY: scan-flush scan-flush-case

$(SCAN_FLUSH_DIR)/6_final.v: $(FLOW_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	echo 'read_db $<; write_verilog $@' | openroad -no_splash -exit > $(SCAN_FLUSH_DIR)/write_verilog.log 2>&1 \
	  || { cat $(SCAN_FLUSH_DIR)/write_verilog.log; rm -f $@; exit 1; }

scan-flush: $(NETLIST)
	BUILD_DIR=$(abspath $(SCAN_FLUSH_DIR))/final OFF_CHAIN=$(OFF_CHAIN) $(SCAN_FLUSH) $(NETLIST)

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------
# The three-chain netlist must pass. Each broken copy, made from it by a
# patch, must fail, and for the reason it was made for. An item is the copy's
# name, whether the list of flops allowed off chain is read (listed or -),
# and the reason. With the list, the tied-off spare flop of off_chain.patch
# passes, and one whose output drives a buffer fails.
SCAN_FLUSH_OFF_CHAIN = $(SCAN_FLUSH_CASES)/off_chain.txt
SCAN_FLUSH_FAILURES  = broken_si:-:'chain 1 is broken after' \
                       unbalanced:-:'chain lengths 3 to 6 differ' \
                       gated_clock:-:'2 of 3 chains' \
                       enable_inverted:-:'SE of .*u_lane/q_reg.0.* is not driven from scan_en' \
                       off_chain:-:'1 scan flops are on no chain' \
                       off_chain_driving:listed:'spare_reg.* is listed off chain but its QN drives'

scan-flush-case:
	@mkdir -p $(SCAN_FLUSH_DIR)
	@BUILD_DIR=$(abspath $(SCAN_FLUSH_DIR))/stitched $(SCAN_FLUSH) \
	   $(SCAN_FLUSH_CASES)/stitched.v 3 > $(SCAN_FLUSH_DIR)/stitched.log 2>&1 \
	   || { cat $(SCAN_FLUSH_DIR)/stitched.log; echo "scan-flush-case: stitched.v failed"; exit 1; }
	@echo "scan-flush-case: stitched.v passed"
	@patch --quiet --output=- $(SCAN_FLUSH_CASES)/stitched.v $(SCAN_FLUSH_CASES)/off_chain.patch \
	   > $(SCAN_FLUSH_DIR)/off_chain_listed.v
	@OFF_CHAIN=$(SCAN_FLUSH_OFF_CHAIN) BUILD_DIR=$(abspath $(SCAN_FLUSH_DIR))/off_chain_listed $(SCAN_FLUSH) \
	   $(SCAN_FLUSH_DIR)/off_chain_listed.v 3 > $(SCAN_FLUSH_DIR)/off_chain_listed.log 2>&1 \
	   || { cat $(SCAN_FLUSH_DIR)/off_chain_listed.log; echo "scan-flush-case: off_chain.v with its list failed"; exit 1; }
	@grep -q '^off chain: 1 listed scan flops' $(SCAN_FLUSH_DIR)/off_chain_listed.log \
	   || { cat $(SCAN_FLUSH_DIR)/off_chain_listed.log; echo "scan-flush-case: off_chain.v passed without its list read"; exit 1; }
	@echo "scan-flush-case: off_chain.v with its list passed"
	@for item in $(SCAN_FLUSH_FAILURES); do \
	   name=$${item%%:*}; rest=$${item#*:}; list=$${rest%%:*}; reason=$${rest#*:}; \
	   log=$(SCAN_FLUSH_DIR)/$$name.log; off_chain=; \
	   if [ "$$list" = listed ]; then off_chain=$(SCAN_FLUSH_OFF_CHAIN); fi; \
	   patch --quiet --output=- $(SCAN_FLUSH_CASES)/stitched.v $(SCAN_FLUSH_CASES)/$$name.patch \
	     > $(SCAN_FLUSH_DIR)/$$name.v || exit 1; \
	   if OFF_CHAIN=$$off_chain BUILD_DIR=$(abspath $(SCAN_FLUSH_DIR))/$$name $(SCAN_FLUSH) \
	        $(SCAN_FLUSH_DIR)/$$name.v 3 > $$log 2>&1; then \
	     echo "scan-flush-case: $$name.v passed"; exit 1; fi; \
	   grep -q "^scan_flush: FAIL .*$$reason" $$log \
	     || { cat $$log; echo "scan-flush-case: $$name.v failed without '$$reason'"; exit 1; }; \
	   echo "scan-flush-case: $$name.v rejected as expected"; \
	 done
