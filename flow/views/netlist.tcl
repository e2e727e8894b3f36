# ==============================================================================
# netlist.tcl
# Gate-level netlist of the routed tile
# ==============================================================================

read_db $::env(VIEWS_ODB)

# Taps, fill and decap have no function and no Liberty cell at the top.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEWS_OUT)
