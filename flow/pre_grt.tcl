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
