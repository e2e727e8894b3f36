# ==============================================================================
# views.mk
# Hand-off views of the routed tile
# ==============================================================================

VIEWS_DIR      = build/views
VIEWS_WORK     = $(VIEWS_DIR)/work
VIEWS_ODB      = $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS      = $(FLOW_RESULTS)/6_final.gds
VIEWS_CORNERS  = slow fast
VIEWS_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/pcie_rx_tile_$(corner).spef)
VIEWS_LIB  = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/pcie_rx_tile_$(corner).lib)
VIEWS      = $(addprefix $(VIEWS_DIR)/pcie_rx_tile,.gds .lef .v) $(VIEWS_SPEF) $(VIEWS_LIB) \
             $(VIEWS_DIR)/pcie_rx_tile.sdc

# Every session runs under the flow's settings on four threads. $(1) script,
# $(2) log name, $(3) further settings.
views_session = $(ORFS) NUM_CORES=4 RUN_SCRIPT=$(CURDIR)/flow/views/$(1) RUN_LOG_NAME_STEM=views_$(2) \
                  VIEWS_ODB=$(abspath $(VIEWS_ODB)) $(3) run

.DELETE_ON_ERROR:
.PHONY: views views-check-abstract-case feed-points

# One session at a time, so that the views never take more than four threads
.NOTPARALLEL: views
views: $(VIEWS)

$(VIEWS_ODB) $(VIEWS_GDS):
	@echo "views: $@ is missing, so the flow has not reached its final stage"; exit 1

# ------------------------------------------------------------------------------
# Layout, abstract and netlist
# ------------------------------------------------------------------------------
$(VIEWS_DIR)/pcie_rx_tile.gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/pcie_rx_tile.lef: $(VIEWS_ODB) flow/views/abstract.tcl scripts/check_abstract.py
	@mkdir -p $(@D)
	$(call views_session,abstract.tcl,abstract,VIEWS_OUT=$(abspath $@))
	openroad -python -exit scripts/check_abstract.py --tech-lef $(VIEWS_TECH_LEF) --lef $@ --odb $(VIEWS_ODB)

$(VIEWS_DIR)/pcie_rx_tile.v: $(VIEWS_ODB) flow/views/netlist.tcl
	@mkdir -p $(@D)
	$(call views_session,netlist.tcl,netlist,VIEWS_OUT=$(abspath $@))

# ------------------------------------------------------------------------------
# Parasitics and timing models
# ------------------------------------------------------------------------------
$(VIEWS_SPEF) &: $(VIEWS_ODB) flow/views/parasitics.tcl
	@mkdir -p $(VIEWS_DIR)
	$(call views_session,parasitics.tcl,parasitics,VIEWS_OUT='$(abspath $(VIEWS_SPEF))')

# One session a corner, with only that corner's Liberty and SPEF
$(VIEWS_DIR)/pcie_rx_tile_%.lib: $(VIEWS_DIR)/pcie_rx_tile_%.spef $(VIEWS_ODB) $(FLOW_CONSTRAINTS) \
                                 flow/views/timing_model.tcl
	$(call views_session,timing_model.tcl,timing_model_$*, \
	  VIEWS_CORNER=$* VIEWS_SPEF=$(abspath $<) VIEWS_SDC=$(FLOW_SDC) \
	  VIEWS_WORK=$(abspath $(VIEWS_WORK)) VIEWS_OUT=$(abspath $@))

# Budgets and exceptions at the ports, as numbers against each clock pin
$(VIEWS_DIR)/pcie_rx_tile.sdc: $(VIEWS_LIB) flow/views/handoff_sdc.py
	python3 flow/views/handoff_sdc.py --work $(VIEWS_WORK) --setup slow --hold fast --out $@

# ------------------------------------------------------------------------------
# IR feed points
# ------------------------------------------------------------------------------
# The [power] sources of signoff/pcie_rx_tile.toml, from the placed tile
feed-points: $(FLOW_RESULTS)/3_place.odb
	@mkdir -p $(VIEWS_DIR)
	openroad -no_splash -python -exit scripts/feed_points.py --odb $< --out $(VIEWS_DIR)/feed_points.toml

# ------------------------------------------------------------------------------
# Abstract check on a bad input
# ------------------------------------------------------------------------------
# The check must reject the misdrawn abstract for each reason it was made for.
ABSTRACT_CASE          = tests/cases/views/misdrawn.lef
ABSTRACT_CASE_DEF      = tests/cases/views/reference.def
ABSTRACT_CASE_FAILURES = size pins directions 'supply layers' 'supply shapes' 'signal layers' obstructions

views-check-abstract-case:
	@mkdir -p $(VIEWS_DIR)
	@if openroad -python -exit scripts/check_abstract.py --tech-lef $(VIEWS_TECH_LEF) \
	     --lef $(ABSTRACT_CASE) --def $(ABSTRACT_CASE_DEF) > $(VIEWS_DIR)/abstract_case.log 2>&1; then \
	   echo "views-check-abstract-case: $(ABSTRACT_CASE) passed"; exit 1; fi
	@for item in $(ABSTRACT_CASE_FAILURES); do \
	   grep -q "^FAIL $$item:" $(VIEWS_DIR)/abstract_case.log \
	     || { echo "views-check-abstract-case: no failure for $$item"; exit 1; }; \
	 done
	@echo "views-check-abstract-case: $(ABSTRACT_CASE) rejected as expected"
