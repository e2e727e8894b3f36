# ==============================================================================
# scan_stitch.tcl
# Scan chains stitched by location
# ==============================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set chains 16
set lockup [$db findMaster DLLx1_ASAP7_75t_R]
if {$lockup eq "NULL"} {
  error "scan_stitch: no DLLx1_ASAP7_75t_R master"
}

# ------------------------------------------------------------------------------
# Clock tree of each scan flop
# ------------------------------------------------------------------------------
# A flop belongs to the tree of the clock mux that feeds it. Clock gates,
# buffers and inverters are traced through. Roots are kept by net name, since
# the core net alone has some 16,000 pins.
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [$net getName]
}

set flops {}
set roots [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    error "scan_stitch: [$inst getName] has no clock"
  }
  set clock_name [$clock getName]
  if {![dict exists $roots $clock_name]} {
    dict set roots $clock_name [scan_clock_root $clock]
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y [dict get $roots $clock_name]]
}
set total [llength $flops]
if {$total < $chains} {
  error "scan_stitch: only $total scan flops"
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------
# Each chain takes one horizontal band of equal flop count. Inside a band the
# flops of one tree follow each other, so a chain changes tree at most once
# for each tree in its band. Each tree is walked in an even number of
# serpentine stripes that start and end at the east edge, near the scan pins.
proc scan_serpentine {members} {
  set count [llength $members]
  set stripes [expr {$count < 2 ? 1 : 2 * (($count + 499) / 500)}]
  set members [lsort -integer -index 2 $members]
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set first [expr {$stripe * $count / $stripes}]
    set last  [expr {($stripe + 1) * $count / $stripes - 1}]
    set row   [lrange $members $first $last]
    if {$stripe % 2 == 0} {
      lappend order {*}[lsort -integer -decreasing -index 1 $row]
    } else {
      lappend order {*}[lsort -integer -increasing -index 1 $row]
    }
  }
  return $order
}

# No chain segment may end on a synchronizer's first stage, which would load
# it with the scan-out port or a lockup latch. The last other register of the
# segment is moved to its end instead.
proc scan_is_capture {flop} {
  return [regexp {_sync/capture\\?\[} [[lindex $flop 0] getName]]
}

proc scan_segment_end {order chain} {
  if {![scan_is_capture [lindex $order end]]} {
    return $order
  }
  for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
    if {![scan_is_capture [lindex $order $index]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan_stitch: a segment of chain $chain holds only synchronizer first stages"
  }
  set moved [lindex $order $index]
  set order [lreplace $order $index $index]
  return [linsert $order end $moved]
}

set flops [lsort -integer -index 2 $flops]
set tree_order {core_clock fab_clock ring_clock ts_clock}
set chain_orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last  [expr {($chain + 1) * $total / $chains - 1}]
  set band  [lrange $flops $first $last]

  set trees [lsort -unique [lmap flop $band {lindex $flop 3}]]
  set ranked {}
  foreach tree $trees {
    set rank [lsearch -exact $tree_order $tree]
    lappend ranked [list $tree [expr {$rank < 0 ? 99 : $rank}]]
  }
  set order {}
  foreach item [lsort -integer -index 1 $ranked] {
    set tree    [lindex $item 0]
    set segment [scan_serpentine [lsearch -all -inline -exact -index 3 $band $tree]]
    lappend order {*}[scan_segment_end $segment $chain]
  }
  lappend chain_orders $order
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
set latches 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $chain_orders $chain]

  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no scan_in or scan_out port for chain $chain"
  }
  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $source
  }

  set previous ""
  foreach flop $order {
    lassign $flop inst x y tree
    set si [$inst findITerm SI]
    $si disconnect

    # A lockup latch, open while the launching clock is low, holds the bit
    # through the high phase, so the other tree may capture late.
    if {$previous ne "" && [lindex $previous 3] ne $tree} {
      set launch [lindex $previous 0]
      set latch  [odb::dbInst_create $block $lockup "scan_lockup_${chain}_$latches"]
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm D] connect $source
      set source [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
      [$latch findITerm Q] connect $source
      $latch setOrient [$launch getOrient]
      $latch setLocation {*}[$launch getLocation]
      $latch setPlacementStatus PLACED
      incr latches
    }

    $si connect $source
    set source [[$inst findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $source
    }
    set previous $flop
  }

  # The RTL ties scan_out low. The tie cell goes, and the port takes the last
  # flop's QN, so the chain's output is inverted when the chain inverts.
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $source
  lappend lengths [llength $order]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
# SDFH has only QN, so each flop inverts the shifted bit. A chain of odd
# length presents its scan-in data inverted at scan_out.
for {set chain 0} {$chain < $chains} {incr chain} {
  set order  [lindex $chain_orders $chain]
  set trees  [lsort -unique [lmap flop $order {lindex $flop 3}]]
  set parity [expr {[llength $order] % 2 ? "inverting" : "non-inverting"}]
  puts [format "scan_stitch: chain %2d  %5d flops  %s  %s" $chain [llength $order] $parity [join $trees " "]]
}
puts "scan_stitch: $total scan flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to\
      [tcl::mathfunc::max {*}$lengths], $latches lockup latches"
