# ==============================================================================
# layout.mk
# Functional ECO of release 1.1 on the released layout
# ==============================================================================

ECO_TREE        ?= build/eco/tree
ECO_DESIGN_JSON ?= $(ECO_TREE)/design.json
ECO_BUILD       ?= build/eco/flow
ECO_STAMPS       = $(ECO_BUILD)/stamps
ECO_RESULTS      = $(ECO_BUILD)/results/asap7/pcie_rx_tile/base
ECO_LOGS         = $(ECO_BUILD)/logs/asap7/pcie_rx_tile/base
ECO_OBJECTS      = $(ECO_BUILD)/objects/asap7/pcie_rx_tile/base

# The release's routed database and netlist. ECO_AFTER names the target that
# builds them, and is emptied when ECO_START points at a copy.
ECO_START       ?= $(FLOW_RESULTS)/6_final.odb
ECO_OLD_SYNTH   ?= $(FLOW_RESULTS)/1_2_yosys.v
ECO_AFTER       ?= flow-final

# The detailed router's first pass visits the whole die even for a few
# unrouted nets, and most of its memory is the tile's own: 40.4 GB at eight
# threads in run E1, against 46 GB at twelve in the release's ECO stage.
# Eight threads leave about 7 GB of the machine's 47 for other work.
ECO_ROUTE_CORES ?= 8

ECO_ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
             WORK_HOME=$(abspath $(ECO_BUILD)) \
             DESIGN_JSON=$(abspath $(ECO_DESIGN_JSON)) \
             DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Each step's time and peak memory, its children included
eco_time = /usr/bin/time -v -o $(ECO_LOGS)/$(1).time

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------
ECO_RTL           = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                      $(ECO_DESIGN_JSON) 2>/dev/null)
ECO_SYNTH_INPUTS  = $(ECO_DESIGN_JSON) $(ECO_RTL) <($(call flow_settings,$(SYNTH_SETTINGS)))
ECO_SCRIPTS       = eco/cone_diff.py eco/import_logic.py eco/measure.tcl eco/place.tcl eco/route_full.tcl \
                    eco/repair.tcl eco/finish.tcl eco/route_clear_pins.txt eco/fixed_wires.tcl
ECO_LAYOUT_INPUTS = $(ECO_STAMPS)/synth $(ECO_START) $(ECO_OLD_SYNTH) $(ECO_SCRIPTS) $(FLOW_SDC) \
                    <($(call flow_settings,$(ECO_SETTINGS)|$(ROUTE_SETTINGS)|$(FINAL_SETTINGS))) <(echo $(ECO_ROUTE_CORES))

ECO_LEFS          = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
                    $(wildcard $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_*.lef)
ECO_LIBERTY       = $(foreach vt,RVT LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_*.lib*))

# Same hashing as flow_stage, with the ECO's own stamps and results
define eco_stage
	@mkdir -p $(ECO_STAMPS)
	@hash=$$( bash -c 'cat $(2); echo "$(FLOW_SETTINGS)"' | sha256sum | cut -c1-64 ); \
	if [ -f $(ECO_STAMPS)/$(1) ] && [ "$$(cat $(ECO_STAMPS)/$(1))" = "$$hash" ] && \
	   [ -f $(ECO_RESULTS)/$(3) ]; then \
	  echo "eco: $(1) is up to date"; \
	else \
	  rm -f $(ECO_STAMPS)/$(1); \
	  start=$$(date +%s); \
	  { $(4); } || exit 1; \
	  echo "$$hash" > $(ECO_STAMPS)/$(1); \
	  echo "eco: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(ECO_BUILD)/runtime.log; \
	fi
endef

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
.PHONY: eco-synth eco-layout eco-patch eco-route eco-final

eco-synth: eco-tree
	$(call eco_stage,synth,$(ECO_SYNTH_INPUTS),1_2_yosys.v, \
	  $(ECO_ORFS) do-yosys-canonicalize do-yosys)

eco-layout: $(ECO_AFTER) eco-synth
	$(call eco_stage,layout,$(ECO_LAYOUT_INPUTS),6_final.gds, \
	  $(MAKE) --no-print-directory -j1 -f $(firstword $(MAKEFILE_LIST)) eco-patch eco-route eco-final)

# Logic: the changed cones, imported into a copy of the release
eco-patch:
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_OBJECTS)
	@rm -f $(ECO_LOGS)/*.time
	cp $(FLOW_SDC) $(ECO_RESULTS)/eco.sdc
	ECO_MEASURE_ODB=$(abspath $(ECO_START)) ECO_MEASURE_LABEL=before \
	  ECO_MEASURE_SPEF=$(abspath $(ECO_OBJECTS))/5_4_eco_before.spef \
	  $(call eco_time,5_4_eco_before) $(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/eco/measure.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_before run > /dev/null
	$(call eco_time,5_4_eco_diff) python3 eco/cone_diff.py --old $(ECO_OLD_SYNTH) --new $(ECO_RESULTS)/1_2_yosys.v \
	  --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --patch $(ECO_RESULTS)/5_4_eco_patch.json \
	  --folder $(ECO_OBJECTS) > $(ECO_LOGS)/5_4_eco_diff.log
	$(call eco_time,5_4_eco_import) openroad -python -exit eco/import_logic.py --odb $(ECO_START) \
	  --patch $(ECO_RESULTS)/5_4_eco_patch.json --out $(ECO_RESULTS)/5_4_eco_import.odb \
	  --changes $(ECO_RESULTS)/5_4_eco_changes.txt --nets $(ECO_RESULTS)/5_4_eco_nets.txt \
	  > $(ECO_LOGS)/5_4_eco_import.log
	$(call eco_time,5_4_eco_place) $(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/eco/place.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_place run > /dev/null

# Repair on the placed database's extraction, then one route of every net
# that lost its wires
eco-route:
	ECO_MEASURE_ODB=$(abspath $(ECO_RESULTS))/5_4_eco_placed.odb ECO_MEASURE_LABEL=patched \
	  ECO_MEASURE_SPEF=$(abspath $(ECO_RESULTS))/5_4_eco_placed.spef \
	  $(call eco_time,5_4_eco_patched) $(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/eco/measure.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_patched run > /dev/null
	$(call eco_time,5_4_eco_repair) $(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/eco/repair.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_repair run > /dev/null
	$(call eco_time,5_4_eco_route) $(ECO_ORFS) NUM_CORES=$(ECO_ROUTE_CORES) \
	  TILE_ECO_DIR=$(CURDIR)/eco RUN_SCRIPT=$(CURDIR)/eco/route_full.tcl RUN_LOG_NAME_STEM=5_4_eco_route run > /dev/null
	$(call eco_time,5_4_eco_finish) $(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/eco/finish.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_finish run > /dev/null
	ECO_MEASURE_ODB=$(abspath $(ECO_RESULTS))/5_route.odb ECO_MEASURE_LABEL=after \
	  ECO_MEASURE_SPEF=$(abspath $(ECO_OBJECTS))/5_4_eco_after.spef \
	  $(call eco_time,5_4_eco_after) $(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/eco/measure.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_after run > /dev/null

# Final report and GDS as the release's final stage makes them, then the
# figures of the stage
eco-final:
	$(call eco_time,6_final) $(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > /dev/null
	$(call eco_time,6_gds) $(ECO_ORFS) do-gds > /dev/null
	@cat $(ECO_LOGS)/5_4_eco_diff.log $(ECO_LOGS)/5_4_eco_import.log $(ECO_LOGS)/5_4_eco_before.log \
	   $(ECO_LOGS)/5_4_eco_place.log $(ECO_LOGS)/5_4_eco_patched.log \
	   $(ECO_LOGS)/5_4_eco_repair.log $(ECO_LOGS)/5_4_eco_route.log $(ECO_LOGS)/5_4_eco_finish.log \
	   $(ECO_LOGS)/5_4_eco_after.log | grep -E '^eco11: ' | grep -v '^eco11: scan' > $(ECO_BUILD)/eco11.log
	@grep -hE '^eco11: scan' $(ECO_LOGS)/5_4_eco_import.log > $(ECO_BUILD)/eco11_chains.log
	@for file in $(ECO_LOGS)/*.time; do \
	   awk -v step=$$(basename $$file .time) \
	     '/Elapsed/ {split($$NF, t, ":"); s = (length(t) == 3) ? t[1] * 3600 + t[2] * 60 + t[3] : t[1] * 60 + t[2]} \
	      /Maximum resident/ {m = $$NF} END {printf "eco11: step %-16s %7.0f s  peak %6.2f GB\n", step, s, m / 1048576}' $$file; \
	 done | tee -a $(ECO_BUILD)/eco11.log | \
	 awk '{s += $$4; if ($$7 > m) m = $$7} END {printf "eco11: stage %.0f s (%.1f min), peak memory %.2f GB\n", s, s / 60, m}' \
	 | tee -a $(ECO_BUILD)/eco11.log
	@cat $(ECO_BUILD)/eco11.log
