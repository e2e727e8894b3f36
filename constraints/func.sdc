# ==============================================================================
# func.sdc
# Functional mode constraints
# ==============================================================================

source constraints/clocks_func.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional mode: the clock muxes pass the functional clocks and every scan
# flop takes its D input.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan shift is off.
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------
source constraints/phy.sdc
source constraints/record.sdc
source constraints/timebase.sdc
source constraints/ring.sdc

# ------------------------------------------------------------------------------
# Exceptions
# ------------------------------------------------------------------------------
source constraints/resets.sdc
source constraints/crossings.sdc

# ------------------------------------------------------------------------------
# Scan ports and lockup latches
# ------------------------------------------------------------------------------
# The chains exist once they are stitched after placement. Until then scan_in
# drives nothing and scan_out is tied low, so these exceptions would match no
# path. Stitching adds the lockup latches, which mark it.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches] > 0} {
  # scan_en is low, so no register samples scan_in. Its wires are only bounded,
  # by the scan_clk period.
  set_max_delay -ignore_clock_latency 10000 -from [get_ports {scan_in[*]}]
  # scan_in has no hold relation to any functional clock.
  set_false_path -hold -from [get_ports {scan_in[*]}]

  # scan_out carries a register's output that the top does not sample in this
  # mode. Its wires are only bounded, by the scan_clk period.
  set_max_delay -ignore_clock_latency 10000 -to [get_ports {scan_out[*]}]
  # scan_out has no hold relation to any functional clock.
  set_false_path -hold -to [get_ports {scan_out[*]}]

  set lockup_outputs [get_pins -of_objects $lockup_latches -filter "direction == output"]
  # A lockup latch only joins two chain segments on different clock trees, and
  # its output reaches nothing but the next register's SI pin. With scan_en low
  # that pin is not sampled, so the crossing is timed in shift mode; here its
  # wires are only bounded, by the scan_clk period, as a crossing must be.
  set_max_delay -ignore_clock_latency 10000 -through $lockup_outputs
  # The latch's output has no hold relation to the capturing functional clock.
  set_false_path -hold -through $lockup_outputs
}
