# ==============================================================================
# over_cell.tcl
# Bad input for the held clock wires' conflict test (eco/fixed_wires.tcl)
# ==============================================================================
# A clock leaf's wire ends on the clock pins of its registers. Given one of
# those registers as a changed cell, the test must find the wire over it and
# leave it free; given only a register of another leaf, 20 um or more from
# every point of the wire, it must hold the wire.

read_db $::env(ECO_FIXED_WIRES_ODB)
source $::env(ECO_FIXED_WIRES_TCL)
set block [ord::get_db_block]
set net [$block findNet clknet_leaf_12_core_clock_regs]
set ops [eco_wire::record [$net getWire]]
if {![llength $ops]} {
  puts "over_cell: the leaf's wire could not be recorded"
  exit 1
}
set sink {}
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    set sink [$iterm getInst]
    break
  }
}
# the wire's reach, from its shapes
set x0 {}; set y0 {}; set x1 {}; set y1 {}
foreach shape [eco_wire::shapes $ops] {
  lassign $shape - a b c d
  set x0 [expr {$x0 eq {} ? $a : min($x0, $a)}]
  set y0 [expr {$y0 eq {} ? $b : min($y0, $b)}]
  set x1 [expr {$x1 eq {} ? $c : max($x1, $c)}]
  set y1 [expr {$y1 eq {} ? $d : max($y1, $d)}]
}
set far {}
set gap [$block micronsToDbu 20]
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] > $x1 + $gap || [$box xMax] < $x0 - $gap || [$box yMin] > $y1 + $gap || [$box yMax] < $y0 - $gap} {
    set far $inst
    break
  }
}
if {$sink eq {} || $far eq {}} {
  puts "over_cell: no register on the leaf or none far from it"
  exit 1
}
set status 0
if {![eco_wire::over_cells $ops [eco_wire::cell_shapes [list $sink]]]} {
  puts "over_cell: the wire was not found over its own register [$sink getName]"
  set status 1
} else {
  puts "over_cell: the wire was found over its own register [$sink getName]"
}
if {[eco_wire::over_cells $ops [eco_wire::cell_shapes [list $far]]]} {
  puts "over_cell: the wire was found over [$far getName], which it does not reach"
  set status 1
} else {
  puts "over_cell: the wire was not found over [$far getName], which it does not reach"
}
set held [eco_fix_wires [list $net] [eco_wire::cell_shapes [list $sink]]]
if {$held != 0} {
  puts "over_cell: the wire was held over a changed cell"
  set status 1
}
exit $status
