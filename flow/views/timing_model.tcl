# ==============================================================================
# timing_model.tcl
# Liberty model and clock latencies of one corner
# ==============================================================================

set corner $::env(VIEWS_CORNER)
set work   $::env(VIEWS_WORK)
file mkdir $work

# ------------------------------------------------------------------------------
# Design, one corner
# ------------------------------------------------------------------------------
# Only this corner's Liberty is loaded. With both, every view takes the slow
# corner's clock-to-output, which hides hold misses at the top.
read_db $::env(VIEWS_ODB)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}

if {$::env(VIEWS_SPEF) eq "placement"} {
  puts "timing_model: parasitics estimated from placement, not extracted"
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(VIEWS_SPEF)
}

# ------------------------------------------------------------------------------
# Functional constraints without port drivers
# ------------------------------------------------------------------------------
set ::clock_tree_built     1
set ::writing_timing_model 1
read_sdc $::env(VIEWS_SDC)

set as_read $work/func_$corner.sdc
write_sdc -no_timestamp $as_read
set handle [open $as_read]
set constraints [read $handle]
close $handle
if {[string first set_driving_cell $constraints] >= 0} {
  error "timing_model: $::env(VIEWS_SDC) still sets a driving cell with ::writing_timing_model set"
}

foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    error "timing_model: [get_name $clock] is not propagated"
  }
}

# ------------------------------------------------------------------------------
# Mean clock arrival and ports, for the hand-off constraints
# ------------------------------------------------------------------------------
set handle [open $work/latency_$corner.txt w]
foreach clock [all_clocks] {
  set name    [get_name $clock]
  set arrival [mean_clock_arrival $name]
  if {$arrival <= 0} {
    error "timing_model: $name has no measured arrival at its registers"
  }
  puts $handle "$name $arrival"
}
close $handle

set handle [open $work/ports_$corner.txt w]
foreach port [get_ports *] {
  puts $handle "[get_name $port] [get_property $port direction]"
}
close $handle

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------
write_timing_model -library_name pcie_rx_tile_$corner -cell_name pcie_rx_tile $::env(VIEWS_OUT)
