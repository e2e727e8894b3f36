# ==============================================================================
# pre_cts.tcl
# Scan chains and RAM clock pins before the tree
# ==============================================================================

source $::env(TILE_FLOW_DIR)/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Clock muxes
# ------------------------------------------------------------------------------
# The placer leaves each test clock mux between its two clock pins, so the
# port's driver charged up to 100 um of wire and the mux saw a slow edge. Each
# mux is moved beside its functional clock pin, and the tree's root buffer
# drives the wire instead.
set core [$block getCoreArea]
foreach port {core_clk fab_clk ts_clk ring_clk} {
  set bterm [$block findBTerm $port]
  set box   [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst  [$iterm getInst]
    set width [[$inst getMaster] getWidth]
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    puts "pre_cts: [$inst getName] moved beside $port"
  }
}

# Lockup latches and clock muxes
set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# The platform estimates clock wires at 51 ohm/um. Clock routes are expected
# on M5, with 19.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# RAM clock pins
# ------------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, clocked well ahead of
# the registers. Each RAM clock pin is taken off before the tree. The nearest
# registers on its own clock net are kept as candidates, and after the tree the
# pin joins the leaf of the candidate whose arrival is nearest the mean.
set block [ord::get_db_block]
set ::ram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
      error "pre_cts: [$inst getName]/$pin has no clock"
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set ranked {}
    foreach flop $flops {
      lassign $flop candidate x y tree
      if {[[$candidate findITerm CLK] getNet] ne $net} {
        continue
      }
      lappend ranked [list [$candidate getName] [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    }
    if {[llength $ranked] == 0} {
      error "pre_cts: no register on the clock net of [$inst getName]/$pin"
    }
    set nearest [lmap item [lrange [lsort -integer -index 1 $ranked] 0 23] {lindex $item 0}]
    lappend ::ram_clock_pins [list [$inst getName] $pin $nearest]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::ram_clock_pins] RAM clock pins held off the tree"
