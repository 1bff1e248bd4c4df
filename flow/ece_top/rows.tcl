# ============================================================================
# rows.tcl
# Cells off the rows brought to the nearest row before each legalization,
# and setup repair kept off the partitions' nets
# ============================================================================
#
# The top has rows only in its strips: none over a partition, in the
# channels or in the controller's quarter (flow/ece_top/macros.tcl). Timing
# repair and the tree builder set buffers along long nets, over partitions
# too, and the legalizer searches only a limited window round each cell, so
# a buffer far from any row stopped it (DPL-0036). Each cell further than
# top_snap_um from every row is moved to the nearest point of the nearest
# row first; the legalizer then finds a free site from there. Nearer cells
# are left to the legalizer, which spreads them better than a move to the
# rows' edge would.
set ::top_snap_um 20

# Rows by 1 um band of y: {xMin xMax yMin yMax} each, in database units.
proc top_row_bands {block} {
  set dbu   [$block getDefUnits]
  set bands [dict create]
  foreach row [$block getRows] {
    set box  [$row getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set k [expr {[$box yMin] / $dbu}]} {$k <= [$box yMax] / $dbu} {incr k} {
      dict lappend bands $k $rect
    }
  }
  return $bands
}

proc top_on_row {bands dbu x y} {
  set k [expr {$y / $dbu}]
  if {![dict exists $bands $k]} {
    return 0
  }
  foreach rect [dict get $bands $k] {
    lassign $rect x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 - $dbu && $y <= $y2 + $dbu} {
      return 1
    }
  }
  return 0
}

proc top_snap_to_rows {} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set bands [top_row_bands $block]
  set rows  {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set moved 0
  set far   0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    set box [$inst getBBox]
    set cx  [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy  [expr {[$box yMin]}]
    if {[top_on_row $bands $dbu $cx $cy]} {
      continue
    }
    set best ""
    set best_d 0
    foreach rect $rows {
      lassign $rect x1 y1 x2 y2
      set dx [expr {$cx < $x1 ? $x1 - $cx : ($cx > $x2 ? $cx - $x2 : 0)}]
      set dy [expr {$cy < $y1 ? $y1 - $cy : ($cy > $y1 ? $cy - $y1 : 0)}]
      set d  [expr {$dx + $dy}]
      if {$best eq "" || $d < $best_d} {
        set best   $rect
        set best_d $d
      }
    }
    if {$best_d <= $::top_snap_um * $dbu} {
      continue
    }
    lassign $best x1 y1 x2 y2
    set w [expr {[$box xMax] - [$box xMin]}]
    set x [expr {min(max([$box xMin], $x1), $x2 - $w)}]
    $inst setLocation $x $y1
    incr moved
    set far [expr {max($far, $best_d)}]
  }
  utl::info FLW 925 [format "Moved %d cells off the rows to the nearest row, at most %.1f um." \
                       $moved [expr {double($far) / $dbu}]]
}

# Every legalization in the session moves such cells first.
if {[info commands ::ece_detailed_placement_base] eq ""} {
  rename ::detailed_placement ::ece_detailed_placement_base
  proc ::detailed_placement {args} {
    top_snap_to_rows
    ::ece_detailed_placement_base {*}$args
  }
}

# ----------------------------------------------------------------------------
# Setup repair beside the partitions' nets
# ----------------------------------------------------------------------------
# The nets across a partition's edge are marked dont_touch
# (partition_nets.tcl), but the resizer's pin swap does not check the net:
# on an AND3 with two inputs from u_xor it took ctl_valid[3] off its pin and
# stopped the placement stage (ODB-0372). The flow's switches for these
# moves do not reach the placement stage, so every setup repair in a session
# that legalizes the top leaves out pin swaps, and with them the other moves
# that take a load off its net: gate clones and buffer removal.
if {[info commands ::ece_repair_timing_base] eq ""} {
  rename ::repair_timing ::ece_repair_timing_base
  proc ::repair_timing {args} {
    if {[lsearch -exact $args -setup] >= 0} {
      foreach flag {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal} {
        if {[lsearch -exact $args $flag] < 0} {
          lappend args $flag
        }
      }
    }
    uplevel 1 [list ::ece_repair_timing_base {*}$args]
  }
}
