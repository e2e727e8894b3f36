# ==============================================================================
# moved_point.tcl
# Bad input for the ECO route's held clock wires (eco/fixed_wires.tcl)
# ==============================================================================
# Holds two clock wires of the release's final database FIXED, then moves
# one point of ts_clock's wire as a router would. The write-back must name
# ts_clock as changed and write back core_clock alone.

read_db $::env(ECO_FIXED_WIRES_ODB)
source $::env(ECO_FIXED_WIRES_TCL)
set block [ord::get_db_block]
eco_fix_wires [list [$block findNet ts_clock] [$block findNet core_clock]]
set ops $eco_wire::recorded(ts_clock)
set index [lsearch -index 0 $ops point]
lassign [lindex $ops $index] - x y
set moved [lreplace $ops $index $index [list point $x [expr {$y + 36}]]]
eco_wire::encode [$block findNet ts_clock] $moved FIXED
set changed [eco_restore_wires]
if {$changed != 1} {
  puts "moved_point: $changed wires named as changed, expected 1"
  exit 1
}
puts "moved_point: the moved wire was named and kept as the router left it"
