# ==============================================================================
# repair.tcl
# Timing repair of the placed ECO with extracted parasitics
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_placed.odb eco.sdc
set block [ord::get_db_block]
set start [clock seconds]

# The measuring session extracted this database and wrote its SPEF. The
# changed nets have no wires yet, so they are timed with their pins' load
# alone, which errs toward more hold repair.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_placed.spef
}
set ::clock_tree_built 1
source $::env(TILE_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------
# Repair works on the changed logic alone. Every net that kept its wires is
# held, and with it the clock tree and the rec_ready tree, whose trunk took
# a hold buffer and 31 ps of setup in the release's ECO stage.
array set changed {}
set stream [open $::env(RESULTS_DIR)/5_4_eco_placed_route_nets.txt]
foreach line [split [read $stream] \n] {
  if {$line ne "" && ![string match "#*" $line]} {
    set changed($line) 1
  }
}
close $stream
set held_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" || ![info exists changed([$net getName])]} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
set pending [list [[$block findBTerm rec_ready] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
puts "eco11: $held_nets nets held from repair, [array size changed] changed nets free"

# ------------------------------------------------------------------------------
# Snapshot
# ------------------------------------------------------------------------------
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                    [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
array set pins_before {}
array set master_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins_before([$net getName]) [net_pins $net]
  }
}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# As in the release's ECO stage: slew first, then hold with setup protected,
# then setup by sizing and threshold swaps only.
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
set slew_margin  [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 5}]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 1
repair_timing -setup -setup_margin 0 -max_passes 10 \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap

# ------------------------------------------------------------------------------
# Slew of the changed nets on placement estimates
# ------------------------------------------------------------------------------
# The SPEF above gives an unrouted net its pins' load alone, so the repairs
# above cannot see the wire of a changed net. Run E3 signed off 84 pins over
# the 320 ps slew limit at SS (worst 559 ps): the 42 new increment nets run
# from the count modules to the register ring, about 140 um each, driven by
# INVx1. Here every free net is timed on placement estimates; a net over
# the target first gets the smallest stronger size of its driver that meets
# it, without pushing the driver's own input net over the target, and only
# what sizing cannot mend is buffered. Sizing adds no net to route; every
# buffer adds one. The estimates read low on these long nets: 410 to 551 ps
# against 479 to 559 ps on E3's extraction with INVx1, and 255 against
# 338 ps for lcrc_error_inc[4] with INVx3 (a trial on E3's placed
# database), so the target keeps a 40% margin below the limit. Hold and
# setup were repaired on the extraction before, since hold repair on
# placement estimates left -23 ps in a trial run.
estimate_parasitics -placement
set slew_limit [rsz::default_max_slew]
if {$slew_limit < 1e-6} {
  set slew_limit [expr {$slew_limit * 1e12}]
}
set est_margin [expr {[info exists ::env(ECO_SLEW_EST_MARGIN)] ? $::env(ECO_SLEW_EST_MARGIN) : 40}]
set slew_target [expr {$slew_limit * (100 - $est_margin) / 100.0}]

proc net_worst_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc is_dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Stronger cells of the same kind and threshold voltage: NAME xN _ASAP7_75t_V
proc stronger_sizes {master} {
  if {![regexp {^(.*x)([0-9]+)(_ASAP7_75t_.*)$} $master -> base drive suffix]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet */${base}*${suffix}] {
    set name [get_name $cell]
    if {[regexp "^[string map {. \\.} $base](\[0-9\]+)[string map {. \\.} $suffix]\$" $name -> other] &&
        $other > $drive && ![get_property $cell dont_use] && ![is_dont_use $name]} {
      lappend sizes [list $other $name]
    }
  }
  return [lmap size [lsort -integer -index 0 -unique $sizes] {lindex $size 1}]
}

set sized 0
set still_over 0
foreach net [$block getNets] {
  if {[$net isDoNotTouch] || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set worst [net_worst_slew $net]
  if {$worst <= $slew_target} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver isDoNotTouch]} {
    incr still_over
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input [$iterm getNet]
      lappend inputs [list $input [expr {max([net_worst_slew $input], $slew_target)}]]
    }
  }
  set original [[$driver getMaster] getName]
  set chosen ""
  foreach size [stronger_sizes $original] {
    replace_cell [get_cells [$driver getName]] $size
    set fits [expr {[net_worst_slew $net] <= $slew_target}]
    foreach input $inputs {
      if {[net_worst_slew [lindex $input 0]] > [lindex $input 1]} {
        set fits 0
      }
    }
    if {$fits} {
      set chosen $size
      break
    }
  }
  if {$chosen eq ""} {
    # The strongest size that keeps the inputs under the target, if any
    # improves the net, and buffering for the rest
    set best $original
    set best_slew $worst
    foreach size [stronger_sizes $original] {
      replace_cell [get_cells [$driver getName]] $size
      set fits 1
      foreach input $inputs {
        if {[net_worst_slew [lindex $input 0]] > [lindex $input 1]} {
          set fits 0
        }
      }
      set slew [net_worst_slew $net]
      if {$fits && $slew < $best_slew} {
        set best $size
        set best_slew $slew
      }
    }
    replace_cell [get_cells [$driver getName]] $best
    incr still_over
    puts [format "eco11: slew %s %.0f -> %.0f ps, %s %s -> %s, over %.0f ps: left to buffering" \
            [$net getName] $worst $best_slew [$driver getName] $original $best $slew_target]
  } else {
    incr sized
    puts [format "eco11: slew %s %.0f -> %.0f ps, %s %s -> %s" [$net getName] $worst \
            [net_worst_slew $net] [$driver getName] $original $chosen]
  }
}
puts [format "eco11: slew on placement estimates: target %.0f ps, %d drivers sized, %d nets left to buffering" \
        $slew_target $sized $still_over]
# Buffering keeps half that margin: a trial with 40% buffered 65 nets (105
# buffers), most of them the count modules' register outputs at 196 to
# 208 ps estimated, which E3's extraction did not find near the limit. Sizing
# leaves the estimates of the resized cells' nets stale, so they are made
# again first.
set buffer_margin [expr {[info exists ::env(ECO_SLEW_BUFFER_MARGIN)] ? $::env(ECO_SLEW_BUFFER_MARGIN) : 20}]
estimate_parasitics -placement
repair_design -slew_margin $buffer_margin -cap_margin $buffer_margin

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
# Cells that repair neither added nor resized are locked, so only those move
# The cells that repair added or resized are listed for the route, which
# leaves free the clock wires that would short them (fixed_wires.tcl)
set locked {}
set added 0
set resized 0
set cells_stream [open $::env(RESULTS_DIR)/5_4_eco_repair_cells.txt w]
puts $cells_stream "# Generated by eco/repair.tcl: cells that repair added or resized"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)]} {
    incr added
    puts $cells_stream "added $name"
    continue
  }
  if {$master_before($name) ne [[$inst getMaster] getName]} {
    incr resized
    puts $cells_stream "resized $name"
    puts "eco11: resized $name $master_before($name) [[$inst getMaster] getName]"
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
close $cells_stream
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco11: repair added $added cells and resized $resized"

# ------------------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------------------
# A net keeps its wires unless its pins, their cells' masters or places
# changed. A threshold swap keeps the outline and pins but is counted here
# too, which routes a few nets more than needed.
set stream [open $::env(RESULTS_DIR)/5_4_eco_repaired_route_nets.txt w]
puts $stream "# Generated by eco/repair.tcl: nets to route after repair"
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[info exists pins_before($name)] && $pins_before($name) eq [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $stream $name
  incr count
}
close $stream
puts "eco11: nets to route after repair $count"

foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
write_def $::env(RESULTS_DIR)/5_4_eco_repaired.def
puts "eco11: repair session [expr {[clock seconds] - $start}] s"
