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
# the router, with both sides fixed, did not report. A clock wire that
# comes within a margin of such a cell on M1 to M3 is therefore left free
# (eco_wire::over_cells).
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

# Cells as buckets of a 2 um grid, each bucket listing the boxes, grown by
# the margin, of the cells that reach into it
proc eco_wire::buckets {insts margin} {
  set step 2000
  set buckets [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set i [expr {$x0 / $step}]} {$i <= $x1 / $step} {incr i} {
      for {set j [expr {$y0 / $step}]} {$j <= $y1 / $step} {incr j} {
        dict lappend buckets "$i,$j" [list $x0 $y0 $x1 $y1]
      }
    }
  }
  return $buckets
}

# Whether a wire's paths or vias on M1 to M3 reach into a bucketed box. A
# path's segment runs between its consecutive points; a via sits at a point.
proc eco_wire::over_cells {ops buckets} {
  set step 2000
  set low 0
  set last {}
  foreach item $ops {
    set kind [lindex $item 0]
    if {$kind eq "path"} {
      set low [expr {[[lindex $item 1] getName] in {M1 M2 M3}}]
      set last {}
      continue
    }
    if {$kind in {via tech_via}} {
      set low 1
      continue
    }
    if {$kind ni {point point_ext} || !$low} {
      continue
    }
    lassign $item - x y
    if {![llength $last]} {
      set last [list $x $y]
    }
    lassign $last px py
    set x0 [expr {min($x, $px)}]
    set x1 [expr {max($x, $px)}]
    set y0 [expr {min($y, $py)}]
    set y1 [expr {max($y, $py)}]
    for {set i [expr {$x0 / $step}]} {$i <= $x1 / $step} {incr i} {
      for {set j [expr {$y0 / $step}]} {$j <= $y1 / $step} {incr j} {
        if {![dict exists $buckets "$i,$j"]} {
          continue
        }
        foreach box [dict get $buckets "$i,$j"] {
          lassign $box bx0 by0 bx1 by1
          if {$x1 >= $bx0 && $x0 <= $bx1 && $y1 >= $by0 && $y0 <= $by1} {
            return 1
          }
        }
      }
    }
    set last [list $x $y]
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
    puts "eco11: route wire of $name not held: it passes over a new or resized cell"
  }
  foreach name $skipped {
    puts "eco11: route wire of $name not held: it has junctions"
  }
  return $fixed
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
