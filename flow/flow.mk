# ==============================================================================
# flow.mk
# Incremental ORFS runs for pcie_rx_tile
# ==============================================================================

FLOW_HOME        ?= /opt/orfs/flow
FLOW_BUILD       ?= build/flow
FLOW_DESIGN_JSON ?= design.json
FLOW_STAMPS       = $(FLOW_BUILD)/stamps
FLOW_RESULTS      = $(FLOW_BUILD)/results/asap7/pcie_rx_tile/base
FLOW_LOGS         = $(FLOW_BUILD)/logs/asap7/pcie_rx_tile/base
FLOW_REPORTS      = $(FLOW_BUILD)/reports/asap7/pcie_rx_tile/base
FLOW_SDC          = constraints/func.sdc

# DFFHQx4 has no scan twin. The platform assigns DONT_USE_CELLS after the
# design's config.mk is read, so the list is given on the command line.
FLOW_DONT_USE     = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

FLOW_SETTINGS     = $(FLOW_HOME) $(FLOW_DONT_USE)

ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
         WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
         DESIGN_JSON=$(abspath $(FLOW_DESIGN_JSON)) \
         DONT_USE_CELLS='$(FLOW_DONT_USE)'

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------
FLOW_RTL         = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                     $(FLOW_DESIGN_JSON) 2>/dev/null)
# Files that only shift mode reads are left out, since the flow times func.
FLOW_CONSTRAINTS = $(filter-out constraints/shift.sdc constraints/clocks_shift.sdc constraints/scan.sdc, \
                     $(sort $(wildcard constraints/*.sdc)))

# Each stage hashes only the settings that it reads, so a change to a later
# stage's setting does not repeat synthesis.
flow_settings = grep -E "^export ($(1))" flow/config.mk

SYNTH_SETTINGS     = DESIGN_|PLATFORM|VERILOG|ADDITIONAL|CORNER |ASAP7|SYNTH_|ADDER|ABC_
FLOORPLAN_SETTINGS = TILE_|MACRO_|CORNERS|SLOW_|FAST_|PRE_FLOORPLAN|FOOTPRINT|POST_FLOORPLAN|PDN_
PLACE_SETTINGS     = PLACE_|GPL_|CELL_PAD|POST_GLOBAL_PLACE|POST_DETAIL_PLACE
CTS_SETTINGS       = CTS_|PRE_CTS|SKIP_CTS|POST_CTS|HOLD_|SETUP_
GRT_SETTINGS       = MIN_ROUTING|MAX_ROUTING|ROUTING_LAYER|GLOBAL_ROUTE|PRE_GLOBAL_ROUTE|SKIP_INCREMENTAL|SKIP_ANTENNA|SLEW_MARGIN|CAP_MARGIN
ROUTE_SETTINGS     = DETAILED_ROUTE|PRE_DETAIL_ROUTE|SKIP_ANTENNA|OR_|FILL_CELLS|HOLD_
ECO_SETTINGS       = ECO_|HOLD_
FINAL_SETTINGS     = PRE_FINAL|GDS_|PWR_NETS|GND_NETS

SYNTH_INPUTS     = $(FLOW_DESIGN_JSON) $(FLOW_RTL) <($(call flow_settings,$(SYNTH_SETTINGS)))
FLOORPLAN_INPUTS = $(FLOW_STAMPS)/synth $(FLOW_CONSTRAINTS) <($(call flow_settings,$(FLOORPLAN_SETTINGS))) \
                   flow/outline.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl
GLOBAL_INPUTS    = $(FLOW_STAMPS)/floorplan flow/supplies.tcl <($(call flow_settings,$(PLACE_SETTINGS)))
PLACE_INPUTS     = $(FLOW_STAMPS)/global_place flow/placed.tcl flow/supplies.tcl
CTS_INPUTS       = $(FLOW_STAMPS)/place flow/pre_cts.tcl flow/scan_stitch.tcl flow/post_cts.tcl flow/strap_columns.tcl \
                   <($(call flow_settings,$(CTS_SETTINGS)))
# The global routing stage's hook times shift mode in a session of its own.
GRT_INPUTS       = $(FLOW_STAMPS)/cts flow/pre_grt.tcl constraints/shift.sdc constraints/clocks_shift.sdc \
                   constraints/scan.sdc <($(call flow_settings,$(GRT_SETTINGS)))
ROUTE_INPUTS     = $(FLOW_STAMPS)/grt flow/pre_drt.tcl flow/hold_endpoints.tcl <($(call flow_settings,$(ROUTE_SETTINGS)))
ECO_INPUTS       = $(FLOW_STAMPS)/route flow/eco.tcl flow/hold_endpoints.tcl <($(call flow_settings,$(ECO_SETTINGS)))
FINAL_INPUTS     = $(FLOW_STAMPS)/eco flow/upper_layer_rc.tcl <($(call flow_settings,$(FINAL_SETTINGS)))

# A stage reruns when the content of its inputs changes, not their dates. Its
# stamp holds the hash of its inputs and settings, which include the stamp of
# the stage before it, so a rerun carries downstream. $(1) stage, $(2) inputs,
# $(3) result, $(4) commands; the stamp is written only when they succeed.
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$( bash -c 'cat $(2); echo "$(FLOW_SETTINGS)"' | sha256sum | cut -c1-64 ); \
	if [ -f $(FLOW_STAMPS)/$(1) ] && [ "$$(cat $(FLOW_STAMPS)/$(1))" = "$$hash" ] && \
	   [ -f $(FLOW_RESULTS)/$(3) ]; then \
	  echo "flow: $(1) is up to date"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1); \
	  start=$$(date +%s); \
	  { $(4); } || exit 1; \
	  echo "$$hash" > $(FLOW_STAMPS)/$(1); \
	  echo "flow: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_BUILD)/runtime.log; \
	fi
endef

# The flow writes its own copy of the constraints after each stage. Every stage
# reads the committed file instead, so queries in it see the current netlist.
flow_sdc = cp $(FLOW_SDC) $(FLOW_RESULTS)/$(1)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
.PHONY: flow-synth flow-floorplan flow-global-place flow-place flow-cts flow-grt flow-route flow-eco flow-final

flow-synth:
	$(call flow_stage,synth,$(SYNTH_INPUTS),1_synth.odb, \
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
	  $(call flow_sdc,1_synth.sdc))

flow-floorplan: flow-synth
	$(call flow_stage,floorplan,$(FLOORPLAN_INPUTS),2_floorplan.odb, \
	  $(ORFS) do-2_1_floorplan && \
	  $(call flow_sdc,2_1_floorplan.sdc) && \
	  $(ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan && \
	  $(call flow_sdc,2_floorplan.sdc))

flow-global-place: flow-floorplan
	$(call flow_stage,global_place,$(GLOBAL_INPUTS),3_3_place_gp.odb, \
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

flow-place: flow-global-place
	$(call flow_stage,place,$(PLACE_INPUTS),3_place.odb, \
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place && \
	  $(call flow_sdc,3_place.sdc))

flow-cts: flow-place
	$(call flow_stage,cts,$(CTS_INPUTS),4_cts.odb, \
	  $(ORFS) do-cts && \
	  $(call flow_sdc,4_cts.sdc))

flow-grt: flow-cts
	$(call flow_stage,grt,$(GRT_INPUTS),5_1_grt.odb, \
	  $(ORFS) do-5_1_grt && \
	  $(call flow_sdc,5_1_grt.sdc))

# Detailed routing is most of the run, so it takes more threads than the
# other stages. The count is still fixed, so that the result repeats.
FLOW_ROUTE_CORES = 12

flow-route: flow-grt
	$(call flow_stage,route,$(ROUTE_INPUTS) <(echo $(FLOW_ROUTE_CORES)),5_route.odb, \
	  $(ORFS) NUM_CORES=$(FLOW_ROUTE_CORES) do-5_2_route && \
	  $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc)

# The last setup and hold misses are repaired on the routed database with
# extracted parasitics. The stage reads the router's filled database, so that
# it repeats, and writes the database that the final stage reads. Each round
# is an edit session and a route session (see flow/eco.tcl); the edit session
# of the round after the last measures, and writes the stage's database. Its
# detailed route takes the routing stage's thread count.
FLOW_OBJECTS = $(FLOW_BUILD)/objects/asap7/pcie_rx_tile/base
FLOW_ECO_RUN = $(ORFS) NUM_CORES=$(FLOW_ROUTE_CORES) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl
# A route session that the router stops on DRT-1231 leaves a retry mark,
# and starts again from the edited database, at most three times a round.
FLOW_ECO     = rm -f $(FLOW_OBJECTS)/5_4_eco_done $(FLOW_OBJECTS)/5_4_eco_free_nets.txt && \
               for round in 1 2 3; do \
                 $(FLOW_ECO_RUN) ECO_PHASE=edit ECO_ROUND=$$round RUN_LOG_NAME_STEM=5_4_eco_$${round}_edit run || exit 1; \
                 [ -f $(FLOW_OBJECTS)/5_4_eco_done ] && break; \
                 for attempt in 1 2 3; do \
                   rm -f $(FLOW_OBJECTS)/5_4_eco_retry; \
                   $(FLOW_ECO_RUN) ECO_PHASE=route ECO_ROUND=$$round \
                     RUN_LOG_NAME_STEM=5_4_eco_$${round}_route_$$attempt run || exit 1; \
                   [ -f $(FLOW_OBJECTS)/5_4_eco_retry ] || break; \
                 done; \
                 if [ -f $(FLOW_OBJECTS)/5_4_eco_retry ]; then echo "flow: DRT-1231 stopped three ECO routes"; exit 1; fi; \
               done && \
               if [ ! -f $(FLOW_OBJECTS)/5_4_eco_done ]; then echo "flow: the ECO stage wrote no database"; exit 1; fi

flow-eco: flow-route
	$(call flow_stage,eco,$(ECO_INPUTS) <(echo $(FLOW_ROUTE_CORES)),5_route.odb,$(FLOW_ECO))

flow-final: flow-eco
	$(call flow_stage,final,$(FINAL_INPUTS),6_final.gds, \
	  $(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && \
	  $(ORFS) do-gds)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# CI runs the flow through global placement and fails on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or a supply pin
# off its net. Reading the constraints again puts their warnings in the log.
.PHONY: flow-ci flow-check-floorplan flow-check-floorplan-case flow-image flow-image-final

CHECK_FLOORPLAN = openroad -python -exit scripts/check_floorplan.py --config flow/config.mk \
                    --synth $(FLOW_RESULTS)/1_synth.odb

flow-ci: flow-global-place flow-check-floorplan-case
	@rm -f $(FLOW_LOGS)/ci_checks.log
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl CI_ODB=3_3_place_gp.odb run \
	  > $(FLOW_LOGS)/ci_checks.log 2>&1; status=$$?; \
	  grep -v 'read_liberty\|STA-1111\|STA-1140' $(FLOW_LOGS)/ci_checks.log; exit $$status
	@! grep -E "WARNING STA-[0-9]+\] ([a-z ]+ '[^']*' not found|no valid objects)" $(FLOW_LOGS)/ci_checks.log \
	  || { echo "flow-ci: a constraint matches nothing"; exit 1; }
	@grep -q '^ci_checks: pass' $(FLOW_LOGS)/ci_checks.log
	$(CHECK_FLOORPLAN) --odb $(FLOW_RESULTS)/3_3_place_gp.odb --stage global --chains later

flow-check-floorplan: flow-place
	$(CHECK_FLOORPLAN) --odb $(FLOW_RESULTS)/3_place.odb --stage detail --chains later

# The checker must reject the misplaced case for the reasons it was made for.
FLOORPLAN_CASE = tests/cases/floorplan/misplaced.def
FLOORPLAN_CASE_FAILURES = outline 'keep-out rows' 'pin sides' 'pin layers' 'scan swap' \
                          'u_record_fifo/gen_slice\\\[0\\\].u_ram/u_macro orientation'

flow-check-floorplan-case:
	@mkdir -p $(FLOW_BUILD)
	@if openroad -python -exit scripts/check_floorplan.py --config flow/config.mk --chains later \
	     --def $(FLOORPLAN_CASE) > $(FLOW_BUILD)/floorplan_case.log 2>&1; then \
	   echo "flow-check-floorplan-case: $(FLOORPLAN_CASE) passed"; exit 1; fi
	@for item in $(FLOORPLAN_CASE_FAILURES); do \
	   grep -q "^FAIL $$item:" $(FLOW_BUILD)/floorplan_case.log \
	     || { echo "flow-check-floorplan-case: no failure for $$item"; exit 1; }; \
	 done
	@echo "flow-check-floorplan-case: $(FLOORPLAN_CASE) rejected as expected"

# A small picture of the placed tile
flow-image: flow-place
	echo 'read_db $(FLOW_RESULTS)/3_place.odb; write_def $(FLOW_BUILD)/3_place.def' \
	  | openroad -no_splash -exit > /dev/null
	klayout -b -rd def_path=$(FLOW_BUILD)/3_place.def -rd png_path=$(FLOW_BUILD)/place.png \
	  -rd width=900 -r flow/layout_image.py

# Small pictures of the routed tile: cells by unit, and the detailed router's
# markers over pale units for the run record
flow-image-final: flow-final
	klayout -b -rd def_path=$(FLOW_RESULTS)/6_final.def -rd png_path=$(FLOW_BUILD)/final.png \
	  -rd width=800 -r flow/layout_image.py
	klayout -b -rd def_path=$(FLOW_RESULTS)/6_final.def -rd png_path=$(FLOW_BUILD)/final_markers.png \
	  -rd drc_path=$(FLOW_REPORTS)/5_route_drc.rpt -rd width=800 -r flow/layout_image.py
