# ==============================================================================
# route_full.tcl
# Global and detailed route of the ECO's changed nets
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_repaired.odb eco.sdc
set block [ord::get_db_block]
set start [clock seconds]
source $::env(TILE_ECO_DIR)/fixed_wires.tcl

proc eco_step {name} {
  puts [format "eco11: route %-22s %6d s" $name [expr {[clock seconds] - $::start}]]
}

# Layers and adjustments of the release's global route
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.20

# Every net gets new guides. Nets that kept their wires keep them, since the
# detailed router takes a net's existing wires as its route.
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
eco_step "global route"

# Router settings of the release's routing stage
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# The router can stop with DRT-1231 (a pin without an access point) where
# the kept wires of neighbouring cells cover a pin. The nets of the cells
# within a micron of that pin's cell whose wires come within half a micron
# of the pin then lose their wires, and the route starts again, at most
# twice. Clock wires stay, except a held one, which is given back to the
# router. Run E2 cleared every net of those cells (74), of which 38 have
# wires within half a micron of the pin.
proc wire_near {wire x0 y0 x1 y1} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == 12} {
      break
    }
    # paths, junctions, shorts, points and vias carry a point
    if {$op ni {0 1 2 4 5 6 7}} {
      continue
    }
    if {[catch {$decoder getPoint} point] || [llength $point] < 2} {
      continue
    }
    lassign $point x y
    set ax $x
    set ay $y
    if {$op in {4 5} && [llength $last] == 2} {
      lassign $last ax ay
    }
    if {max($x, $ax) >= $x0 && min($x, $ax) <= $x1 && max($y, $ay) >= $y0 && min($y, $ay) <= $y1} {
      return 1
    }
    set last [list $x $y]
  }
  return 0
}

proc clear_around {iterm} {
  set block [ord::get_db_block]
  set margin [$block micronsToDbu 1.0]
  set reach [$block micronsToDbu 0.5]
  set box [[$iterm getInst] getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  set pin [$iterm getBBox]
  set px0 [expr {[$pin xMin] - $reach}]
  set px1 [expr {[$pin xMax] + $reach}]
  set py0 [expr {[$pin yMin] - $reach}]
  set py1 [expr {[$pin yMax] + $reach}]
  set cleared 0
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      # A held clock wire near the pin is given back to the router; other
      # clock wires stay
      if {[$net getSigType] eq "CLOCK"} {
        if {$wire ne "NULL" && [wire_near $wire $px0 $py0 $px1 $py1]} {
          incr cleared [eco_release_wire $net]
        }
        continue
      }
      if {$wire ne "NULL" && [wire_near $wire $px0 $py0 $px1 $py1]} {
        odb::dbWire_destroy $wire
        incr cleared
        lappend ::open_nets [$net getName]
        puts "eco11: route wires of [$net getName] removed after DRT-1231"
      }
    }
  }
  return $cleared
}

# Pins that an earlier run named in DRT-1231 are cleared before the route
set stream [open $::env(TILE_ECO_DIR)/route_clear_pins.txt]
foreach line [split [read $stream] \n] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  set iterm [$block findITerm $line]
  if {$iterm eq "NULL"} {
    error "route_full: $line in route_clear_pins.txt is not found"
  }
  clear_around $iterm
}
close $stream

# The nets that the route has to make. A failed attempt leaves its partial
# wires on them, which the next attempt would take as kept routes and could
# not repair (run E2: 286 violations for 60 passes), so each retry starts
# from no wires on them again.
set ::open_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend ::open_nets [$net getName]
  }
}
puts "eco11: route nets without wires [llength $::open_nets]"

# Kept clock wires are held FIXED through the route (fixed_wires.tcl): run
# E3's router routed 26 clock nets again, the clock roots among them, whose
# pins had not changed
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    lappend held $net
  }
}
# The cells that the import and the repair added or resized
set changed_cells {}
foreach file {5_4_eco_changes.txt 5_4_eco_repair_cells.txt} {
  set stream [open $::env(RESULTS_DIR)/$file]
  foreach line [split [read $stream] \n] {
    # Names hold escaped brackets, so lines are matched, not read as lists
    if {[regexp {^(added|resized) (\S+)} $line -> kind name]} {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        lappend changed_cells $inst
      }
    }
  }
  close $stream
}
puts "eco11: route cells added or resized [llength $changed_cells]"
eco_fix_wires $held [eco_wire::cell_shapes $changed_cells]

set_thread_count $::env(NUM_CORES)
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$message ne "DRT-1231" || $attempt > 2} {
    error "route_full: detailed routing failed ($message)"
  }
  foreach name $::open_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set cleared 0
  foreach line [split $output \n] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        error "route_full: DRT-1231 names $pin, which is not found"
      }
      incr cleared [clear_around $iterm]
    }
  }
  if {$cleared == 0} {
    error "route_full: DRT-1231 left no wire to remove"
  }
  eco_step "attempt $attempt"
}
eco_step "detailed route"
eco_restore_wires

if {![design_is_routed]} {
  error "route_full: unrouted nets after detailed routing"
}
# The router's report lists every violation that it left
set report $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt
if {![file exists $report]} {
  error "route_full: the router wrote no violation report"
}
set stream [open $report]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
puts "eco11: route router violations $violations"
if {$violations} {
  error "route_full: $violations routing violations"
}

write_db $::env(RESULTS_DIR)/5_4_eco_rerouted.odb
eco_step written
