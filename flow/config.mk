# ==============================================================================
# config.mk
# ORFS settings for pcie_rx_tile
# ==============================================================================

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_DIR     := $(PROJECT_ROOT)/flow
DESIGN_JSON  ?= $(PROJECT_ROOT)/design.json

# Thread count is pinned so that runs repeat exactly.
export NUM_CORES = 8

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
export DESIGN_NAME      = pcie_rx_tile
export DESIGN_NICKNAME  = pcie_rx_tile
export PLATFORM         = asap7

export VERILOG_FILES    = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
                            'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SDC_FILE         = $(PROJECT_ROOT)/constraints/func.sdc

# The flow erases SDC_FILE after synthesis, so hooks that read the
# constraints again take the path from this name.
export TILE_SDC_FILE    = $(SDC_FILE)
export TILE_FLOW_DIR    = $(FLOW_DIR)

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------
RAM_MASTERS              = fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS   = $(foreach ram,$(RAM_MASTERS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS   = $(foreach ram,$(RAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
export GDS_ALLOW_EMPTY   = fake.*

# ------------------------------------------------------------------------------
# Corners and cells
# ------------------------------------------------------------------------------
export CORNER            = WC
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT      = LVT RVT SLVT

# DONT_USE_CELLS is set on make's command line by flow.mk, because the
# platform assigns it after this file is read.

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 1000

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
export TILE_UTILIZATION   = 0.56
# outline frozen at RTL freeze (run C2's netlist at 56%)
export TILE_DIE_SIZE      = 215.568 179.820
export TILE_ASPECT        = 1.2
export TILE_MACRO_HALO    = 1.08
export TILE_PIN_STRIP     = 1.62
export MACRO_ROWS_HALO_X  = $(TILE_MACRO_HALO)
export MACRO_ROWS_HALO_Y  = $(TILE_MACRO_HALO)
export MACRO_PLACE_HALO   = $(TILE_MACRO_HALO) $(TILE_MACRO_HALO)

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# In run C3, 10,179 of the first routing pass's 18,590 violations were M2
# end-of-line keep-outs between pins of abutting cells. One free site on each
# side of every cell leaves the router a way in. The padded cells fill 71% of
# the free core, so the target density rises with them.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export PLACE_DENSITY           = 0.75
export POST_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/supplies.tcl
export POST_DETAIL_PLACE_TCL   = $(FLOW_DIR)/placed.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
export PRE_CTS_TCL             = $(FLOW_DIR)/pre_cts.tcl
# A sink's clock slew at TT follows about 19 ps + 1.9 x its Elmore delay from
# the leaf driver (run C3, 21,575 sinks). Leaves of 60 registers across 80 um
# reached 116 ps on their far sinks. Leaves of 30 registers within 40 um stay
# under 55 ps, for one more level of the tree.
export CTS_BUF_LIST            = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_CLUSTER_SIZE        = 30
export CTS_CLUSTER_DIAMETER    = 40
export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(FLOW_DIR)/post_cts.tcl
# In run C3 the flow's hold estimate with global-route parasitics exceeded the
# extracted figure by 10.9 ps at the 99th percentile of the endpoints at the
# margin. The rarer, larger differences came from slow leaves, and the ECO
# stage repairs what is left with extracted parasitics.
export HOLD_SLACK_MARGIN       = 11

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7
export OR_SEED                 = 7
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/pre_grt.tcl
# Sign-off's extracted slews exceeded the flow's global-route estimate, so
# repair after global routing aims 20% under the slew limit.
export SLEW_MARGIN             = 20

# The kit's technology LEF has no antenna rules, so repair would only add
# routing passes.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

export PRE_DETAIL_ROUTE_TCL    = $(FLOW_DIR)/pre_drt.tcl

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------
# The ECO stage repairs the last setup and hold misses with extracted
# parasitics, and splits clock nets with a pin over the typical corner's
# slew limit. Its detailed route costs about a full first routing pass
# (about 40 minutes here). With repair at 0 it repairs no timing, which
# brings a routed database to sign-off 40 minutes sooner; run C5 measured
# only. With repair at 1 a miss that a clock split leaves gets a second
# round of timing repair.
export ECO_REPAIR              = 1
export ECO_HOLD_MARGIN         = 5
# Nets whose wires are removed before each ECO route, so that the router
# takes them again from the start. The names are those of one netlist; a
# route that DRT-1231 stops names its own nets for the next attempt.
export ECO_FREE_NETS           =

# ------------------------------------------------------------------------------
# Final
# ------------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL    = $(FLOW_DIR)/upper_layer_rc.tcl

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
# The stock per-stage metrics take about half a minute a stage and trace
# report_checks from the clock mux's select, which can stall. placed.tcl and
# check_floorplan.py give the figures instead.
export SKIP_REPORT_METRICS     = 1
