# ==============================================================================
# pre_grt.tcl
# Scan enable tree and constraints before global routing
# ==============================================================================

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------
# Case analysis holds scan_en in this mode, so the flow's repair never buffers
# it, and the port would drive every scan register's SE pin. The case analysis
# is lifted while a port buffer and a buffer tree are built, then set again.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set box   [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set x [expr {min([$box xMin], [$core xMax] - 2 * $dbu) / double($dbu)}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net scan_en -location [list $x $y] \
  -buffer_name scan_en_input -net_name scan_en_tree
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------
# The stage loads the committed constraints with ideal clocks. Port budgets
# count from the tree's mean arrival, so they are read again. This also holds
# scan_en again.
set ::clock_tree_built 1
source $::env(TILE_SDC_FILE)

# ------------------------------------------------------------------------------
# Layer adjustments
# ------------------------------------------------------------------------------
# With the platform's 0.25 on every layer, run C2 routed globally with M2 at
# 49% and M3 at 38% of their resources but M5 at 6% and M7 at 0.1%, and 90% of
# the first detailed routing pass's violations lay on M2 and M3. Less room on
# the two lowest layers moves long wires up, where there is space.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.20
