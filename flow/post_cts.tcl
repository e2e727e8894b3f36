# ==============================================================================
# post_cts.tcl
# Constraints on the built tree, then timing repair
# ==============================================================================

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------
# Port budgets count from the tree's mean arrival, which exists only now, so the
# constraints are read again with the tree marked as built.
set ::clock_tree_built 1
source $::env(TILE_SDC_FILE)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# RAM clock pins
# ------------------------------------------------------------------------------
# Each RAM clock pin joins the leaf, among those of its nearest registers, whose
# late arrival at the slow corner lies nearest the tree's mean. The RAMs are
# then clocked with the registers that write and read them, which keeps their
# write data off the hold list at the fast corner.
set block  [ord::get_db_block]
sta::worst_slack_cmd max
set means  [dict create]
set report [open $::env(REPORTS_DIR)/ram_clock_pins.rpt w]
puts $report [format "%-44s %-5s %-40s %9s %9s" ram pin leaf "leaf (ps)" "mean (ps)"]
foreach item $::ram_clock_pins {
  lassign $item ram pin candidates
  set best ""
  foreach register $candidates {
    set sink  [get_pins $register/CLK]
    set times [::clock_arrival::at_vertex [lindex [$sink vertices] 0] rise 1]
    if {[dict size $times] != 1} {
      continue
    }
    set clock    [lindex [dict keys $times] 0]
    if {![dict exists $means $clock]} {
      dict set means $clock [mean_clock_arrival $clock slow]
    }
    set mean     [dict get $means $clock]
    set arrival  [sta::time_sta_ui [dict get $times $clock slow]]
    set distance [expr {abs($arrival - $mean)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $register $distance $arrival]
    }
  }
  if {$best eq ""} {
    error "post_cts: no timed leaf for $ram/$pin"
  }

  lassign $best register distance arrival
  set leaf [[[$block findInst $register] findITerm CLK] getNet]
  [[$block findInst $ram] findITerm $pin] connect $leaf
  puts $report [format "%-44s %-5s %-40s %9.1f %9.1f" $ram $pin [$leaf getName] $arrival $mean]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/ram_clock_pins.rpt]

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# The budgets were read before the RAM pins joined their leaves. A second read
# is refused once ports have reference pins, and the chosen reference registers
# do not move.
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
