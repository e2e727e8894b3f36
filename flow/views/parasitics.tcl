# ==============================================================================
# parasitics.tcl
# Extracted parasitics of the routed tile
# ==============================================================================

read_db $::env(VIEWS_ODB)

# ASAP7 has one set of extraction rules, so every corner gets the same
# extraction under its own file name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# write_spef only reports an empty extraction, so the file is checked here.
foreach spef $::env(VIEWS_OUT) {
  write_spef $spef
  if {![file exists $spef] || [file size $spef] == 0} {
    error "parasitics: $spef was not written, so nothing was extracted"
  }
}
