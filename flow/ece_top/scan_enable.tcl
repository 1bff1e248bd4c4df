# ============================================================================
# scan_enable.tcl
# Buffer tree for the top's scan enable
# ============================================================================
# Left to the resizer, the scan enable's 9,000 loads across the outline were
# buffered as chains of up to 44 stages. The tree below clusters the loads
# by position, so that the resizer only repeats the few long branch wires.
# It needs top_clusters from clock.tcl.

# Location (dbu) of the top's own cell nearest to a point, so that a new
# buffer starts on a row and never over a partition
proc top_nearest_cell {points x y} {
  set best     ""
  set distance ""
  foreach point $points {
    lassign $point px py iterm
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set d [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance eq "" || $d < $distance} {
      set distance $d
      set best     [list $px $py]
    }
  }
  return $best
}

# One level of the tree: the loads of net are split into clusters of at
# most fanout, each behind a new buffer of master. Returns the number of
# new buffers.
proc top_enable_level {net fanout master prefix} {
  set block  [ord::get_db_block]
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x   [expr {([$box xMin] + [$box xMax]) / 2}]
        set y   [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend points [list [expr {int($x)}] [expr {int($y)}] $iterm]
    }
  }
  set count [expr {int(ceil(double([llength $points]) / $fanout))}]
  lassign [top_clusters $points $count] groups centers

  set index  0
  foreach group $groups center $centers {
    if {![llength $group]} {
      continue
    }
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set branch [odb::dbNet_create $block ${prefix}_net$index]
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm Y] connect $branch
    [$buffer findITerm A] connect $net
    set spot [top_nearest_cell $group {*}$center]
    if {$spot eq ""} {
      set spot [lrange [lindex $group 0] 0 1]
    }
    $buffer setLocation {*}$spot
    $buffer setPlacementStatus PLACED
    incr index
  }
  return $index
}

# Leaf buffers drive the loads, branch buffers the leaves.
proc top_enable_tree {net_name leaf_fanout leaf_cell branch_fanout branch_cell} {
  set db    [ord::get_db]
  set net   [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "scan_enable: no net $net_name"
  }
  set touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  set leaves   [top_enable_level $net $leaf_fanout [$db findMaster $leaf_cell] ${net_name}_leaf]
  set branches [top_enable_level $net $branch_fanout [$db findMaster $branch_cell] ${net_name}_branch]
  $net setDoNotTouch $touch
  utl::info FLW 917 "Scan enable tree: $leaves leaf and $branches branch buffers."
}
