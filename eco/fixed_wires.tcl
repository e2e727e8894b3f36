# ==============================================================================
# fixed_wires.tcl
# Holds kept clock wires still through the ECO's detailed route
# ==============================================================================
#
# The detailed router reads a kept wire at the layer's default width. A
# clock net of the release has a non-default rule (double spacing) with
# default-rule tapers at its pins, which most likely looked like spacing
# faults to the router (its reasons were not traced): it routed 26 such
# nets again in run E3, the clock roots among them, and the ring clock's
# port timing moved. A net
# whose wire is typed FIXED is an obstacle to the router and is not routed
# again. The rule keeps the layer's default width, so the wire that the
# router reads is the drawn one.
#
# A new or resized cell can sit under a kept clock wire: SDFHx1's SE, SI
# and D pins have M2 shapes, and run E4 held clknet_4_7_0_ring_clock over
# the new register dllp_crc_step[3], whose SE pin it then shorted, which
# the router, with both sides fixed, did not report. A clock wire whose
# drawn shapes come closer to a pin or obstruction of such a cell than the
# layer's minimum spacing is therefore left free (eco_wire::over_cells).
# Run E5 left free every clock wire within 0.2 um of such a cell's box on
# M1 to M3 (48 of 897), the ring clock's first two nets among them, which
# the router then routed again: the ring clock's arcs in the views moved
# by 1.0 to 1.5 ps. On E5's placed database the shape test leaves one wire
# free, clknet_4_7_0_ring_clock over dllp_crc_step[3].
#
# eco_fix_wires types the wire of each given net FIXED and records it;
# eco_restore_wires writes each recorded wire back as it was, after checking
# that the router left its geometry as recorded.

# Wire opcodes of the decoder
namespace eval eco_wire {
  variable PATH 0
  variable JUNCTION 1
  variable SHORT 2
  variable VWIRE 3
  variable POINT 4
  variable POINT_EXT 5
  variable VIA 6
  variable TECH_VIA 7
  variable RECT 8
  variable ITERM 9
  variable BTERM 10
  variable RULE 11
  variable END 12
  variable recorded
  array set recorded {}
}

# A wire's opcodes as a list. Returns an empty list for a wire that uses
# junctions, short or virtual paths, which the re-encoding below does not
# carry.
proc eco_wire::record {wire} {
  variable PATH; variable JUNCTION; variable SHORT; variable VWIRE
  variable POINT; variable POINT_EXT; variable VIA; variable TECH_VIA
  variable RECT; variable ITERM; variable BTERM; variable RULE; variable END
  # The decoder cannot hand a patch's offsets to Tcl, so they are read from
  # the wire's own opcodes (a RECT opcode and three operands)
  set rects {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 0x1F) == 14} {
      lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
                       [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {1} {
    set op [$decoder next]
    if {$op == $END} {
      break
    }
    if {$op == $PATH} {
      lappend ops [list path [$decoder getLayer] [$decoder getWireType]]
    } elseif {$op == $RULE} {
      lappend ops [list rule [$decoder getRule]]
    } elseif {$op == $POINT} {
      lappend ops [list point {*}[$decoder getPoint]]
    } elseif {$op == $POINT_EXT} {
      lappend ops [list point_ext {*}[$decoder getPoint_ext]]
    } elseif {$op == $VIA} {
      lappend ops [list via [$decoder getVia]]
    } elseif {$op == $TECH_VIA} {
      lappend ops [list tech_via [$decoder getTechVia]]
    } elseif {$op == $RECT} {
      lappend ops [list rect {*}[lindex $rects 0]]
      set rects [lrange $rects 1 end]
    } elseif {$op == $ITERM} {
      lappend ops [list iterm [$decoder getITerm]]
    } elseif {$op == $BTERM} {
      lappend ops [list bterm [$decoder getBTerm]]
    } else {
      return {}
    }
  }
  return $ops
}

# Writes the recorded opcodes into the net's wire, every path of the given
# type, or of its recorded type when type is empty
proc eco_wire::encode {net ops type} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set count [llength $ops]
  for {set i 0} {$i < $count} {incr i} {
    set item [lindex $ops $i]
    set args [lrange $item 1 end]
    switch -- [lindex $item 0] {
      path {
        lassign $args layer path_type
        if {$type ne ""} {
          set path_type $type
        }
        set next [lindex $ops [expr {$i + 1}]]
        if {[lindex $next 0] eq "rule"} {
          $encoder newPath $layer $path_type [lindex $next 1]
          incr i
        } else {
          $encoder newPath $layer $path_type
        }
      }
      point     { $encoder addPoint {*}$args }
      point_ext { $encoder addPoint {*}$args }
      via       { $encoder addVia {*}$args }
      tech_via  { $encoder addTechVia {*}$args }
      rect      { $encoder addRect {*}$args }
      iterm     { $encoder addITerm {*}$args }
      bterm     { $encoder addBTerm {*}$args }
      rule      { error "fixed_wires: a rule without its path on [$net getName]" }
    }
  }
  $encoder end
}

# The drawn geometry of recorded opcodes: layers, points, vias, patches and
# terminals, without the wire type and the rule, which draw nothing
proc eco_wire::geometry {ops} {
  set shapes {}
  foreach item $ops {
    switch -- [lindex $item 0] {
      path     { lappend shapes [list path [[lindex $item 1] getName]] }
      rule     { }
      via      { lappend shapes [list via [[lindex $item 1] getName]] }
      tech_via { lappend shapes [list via [[lindex $item 1] getName]] }
      iterm    { lappend shapes [list iterm [[lindex $item 1] getId]] }
      bterm    { lappend shapes [list bterm [[lindex $item 1] getId]] }
      default  { lappend shapes $item }
    }
  }
  return $shapes
}

# The drawn shapes of recorded opcodes, each as {layer x0 y0 x1 y1}: a
# path's segments at the path's width (its rule's on the rule's layer, or
# the layer's), extended at each end by half the width or the point's own
# extension, its vias' boxes and its patches. A via moves the path to the
# via's other layer.
proc eco_wire::shapes {ops} {
  set shapes {}
  set layer NULL
  set rule NULL
  set last {}
  set count [llength $ops]
  for {set i 0} {$i < $count} {incr i} {
    set item [lindex $ops $i]
    switch -- [lindex $item 0] {
      path {
        set layer [lindex $item 1]
        set rule NULL
        if {[lindex [lindex $ops [expr {$i + 1}]] 0] eq "rule"} {
          set rule [lindex [lindex $ops [expr {$i + 1}]] 1]
        }
        set last {}
      }
      point - point_ext {
        set x [lindex $item 1]
        set y [lindex $item 2]
        set width [$layer getWidth]
        # A rule opcode carries the rule of the path's own layer
        if {$rule ne "NULL" && [[$rule getLayer] getName] eq [$layer getName]} {
          set width [$rule getWidth]
        }
        set reach [expr {$width / 2}]
        if {[llength $item] > 3} {
          set reach [expr {max($reach, [lindex $item 3])}]
        }
        if {[llength $last]} {
          lassign $last px py preach
          set grow [expr {max($reach, $preach)}]
          lappend shapes [list [$layer getName] [expr {min($x, $px) - $grow}] [expr {min($y, $py) - $grow}] \
                            [expr {max($x, $px) + $grow}] [expr {max($y, $py) + $grow}]]
        }
        set last [list $x $y $reach]
      }
      via - tech_via {
        set via [lindex $item 1]
        lassign $last px py
        foreach box [$via getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [expr {$px + [$box xMin]}] [expr {$py + [$box yMin]}] \
                            [expr {$px + [$box xMax]}] [expr {$py + [$box yMax]}]]
        }
        if {[[$via getBottomLayer] getName] eq [$layer getName]} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
        set last [list $px $py 0]
      }
      rect {
        lassign $item - dx0 dy0 dx1 dy1
        lassign $last px py
        lappend shapes [list [$layer getName] [expr {$px + min($dx0, $dx1)}] [expr {$py + min($dy0, $dy1)}] \
                          [expr {$px + max($dx0, $dx1)}] [expr {$py + max($dy0, $dy1)}]]
      }
    }
  }
  return $shapes
}

# The pin and obstruction shapes of cells, each grown by its layer's
# minimum spacing, as buckets of a 2 um grid keyed by layer and bucket. A
# wire shape that overlaps one of them shorts the cell or breaks the
# spacing rule; one that stays out of them does neither.
proc eco_wire::cell_shapes {insts} {
  set step 2000
  set buckets [dict create]
  foreach inst $insts {
    set boxes {}
    foreach iterm [$inst getITerms] {
      foreach item [$iterm getGeometries] {
        lassign $item layer rect
        lappend boxes [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    # Obstructions are in the master's frame: the cells stand in R0, MX,
    # MY or R180, which mirror about the cell's own box
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] lx ly
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      error "fixed_wires: [$inst getName] stands in $orient"
    }
    foreach box [$master getObstructions] {
      set x0 [$box xMin]; set x1 [$box xMax]
      set y0 [$box yMin]; set y1 [$box yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      lappend boxes [list [$box getTechLayer] [expr {$lx + $x0}] [expr {$ly + $y0}] \
                       [expr {$lx + $x1}] [expr {$ly + $y1}]]
    }
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      set space [$layer getSpacing]
      set name [$layer getName]
      set grown [list [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]]
      lassign $grown x0 y0 x1 y1
      for {set i [expr {$x0 / $step}]} {$i <= $x1 / $step} {incr i} {
        for {set j [expr {$y0 / $step}]} {$j <= $y1 / $step} {incr j} {
          dict lappend buckets "$name,$i,$j" $grown
        }
      }
    }
  }
  return $buckets
}

# Whether any drawn shape of a wire overlaps a bucketed cell shape on its
# own layer. Shapes that only touch a grown box stand at the spacing.
proc eco_wire::over_cells {ops buckets} {
  set step 2000
  foreach shape [eco_wire::shapes $ops] {
    lassign $shape name x0 y0 x1 y1
    for {set i [expr {$x0 / $step}]} {$i <= $x1 / $step} {incr i} {
      for {set j [expr {$y0 / $step}]} {$j <= $y1 / $step} {incr j} {
        if {![dict exists $buckets "$name,$i,$j"]} {
          continue
        }
        foreach box [dict get $buckets "$name,$i,$j"] {
          lassign $box bx0 by0 bx1 by1
          if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

proc eco_fix_wires {nets {buckets {}}} {
  set fixed 0
  set skipped {}
  set free {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set ops [eco_wire::record $wire]
    if {![llength $ops]} {
      lappend skipped [$net getName]
      continue
    }
    if {[dict size $buckets] && [eco_wire::over_cells $ops $buckets]} {
      lappend free [$net getName]
      continue
    }
    set eco_wire::recorded([$net getName]) $ops
    eco_wire::encode $net $ops FIXED
    if {[eco_wire::geometry [eco_wire::record [$net getWire]]] ne [eco_wire::geometry $ops]} {
      error "fixed_wires: typing [$net getName] FIXED changed its geometry"
    }
    incr fixed
  }
  puts "eco11: route wires held FIXED $fixed, not held (over changed cells) [llength $free], not held (junctions) [llength $skipped]"
  foreach name $free {
    puts "eco11: route wire of $name not held: it would short or crowd a new or resized cell"
  }
  foreach name $skipped {
    puts "eco11: route wire of $name not held: it has junctions"
  }
  return $fixed
}

# A held wire that keeps a pin from being reached (DRT-1231) is given back to
# the router: it is written back with its recorded types, no longer FIXED,
# and is no longer held.
proc eco_release_wire {net} {
  set name [$net getName]
  if {![info exists eco_wire::recorded($name)]} {
    return 0
  }
  eco_wire::encode $net $eco_wire::recorded($name) ""
  unset eco_wire::recorded($name)
  puts "eco11: route held wire of $name given back to the router"
  return 1
}

# After the route: every held wire is written back with its recorded types
# and rules. A wire whose geometry the router changed keeps the router's
# wire and is named, and the count of such wires is returned.
proc eco_restore_wires {} {
  set block [ord::get_db_block]
  set changed 0
  foreach name [array names eco_wire::recorded] {
    set net [$block findNet $name]
    set ops $eco_wire::recorded($name)
    set wire [$net getWire]
    if {$wire eq "NULL" ||
        [eco_wire::geometry [eco_wire::record $wire]] ne [eco_wire::geometry $ops]} {
      puts "eco11: route held wire of $name changed by the router"
      incr changed
      continue
    }
    eco_wire::encode $net $ops ""
    if {[eco_wire::record [$net getWire]] ne $ops} {
      error "fixed_wires: $name was not written back as recorded"
    }
  }
  puts "eco11: route held wires written back [expr {[array size eco_wire::recorded] - $changed}], changed by the router $changed"
  return $changed
}
