# ============================================================================
# macros.tcl
# Partition placement and the controller keep-out
# ============================================================================

source $::env(TOP_FLOW_DIR)/outline.tcl

# ----------------------------------------------------------------------------
# Port edge of an abstract
# ----------------------------------------------------------------------------
# The edge (bottom, top, left, right) nearest to most of the signal pins
# whose names match the pattern.
proc port_edge {master pattern} {
  set count [dict create bottom 0 top 0 left 0 right 0]
  set w [$master getWidth]
  set h [$master getHeight]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || ![string match $pattern [$mterm getName]]} {
      continue
    }
    set box [$mterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set near [dict create bottom $y top [expr {$h - $y}] left $x right [expr {$w - $x}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $near] 0]
    dict incr count $edge
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
}

# Mirroring about the x axis turns a north port edge south and keeps the
# bit order along the edge.
proc south_facing {edge} {
  return [expr {$edge eq "top" ? "MX" : "R0"}]
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
set slice_edge [port_edge [$db findMaster ece_slice] *]
if {$slice_edge ni {bottom top}} {
  error "macros: the ece_slice ports are on its $slice_edge edge, not on a horizontal one"
}
set xor_edge [port_edge [$db findMaster ece_xor] delta*]

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {$master eq "ece_slice"} {
    set orient [south_facing $slice_edge]
  } elseif {$master eq "ece_xor"} {
    set orient [south_facing $xor_edge]
  } else {
    continue
  }
  if {![dict exists $::outline $name]} {
    error "macros: no place in the outline for $name ($master)"
  }
  lassign [dict get $::outline $name] x y
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "Placed %-9s %-9s at %8.3f %8.3f %s" $name $master $x $y $orient]
}

# ----------------------------------------------------------------------------
# Controller keep-out
# ----------------------------------------------------------------------------
# Nothing of the engine below M8 enters the northeast quarter: no cell, no
# wire, no pin. M8 and M9 stay open for the supply mesh.
set keepout [list \
  [expr {round([dict get $::outline half_w] * $dbu)}] \
  [expr {round([dict get $::outline half_h] * $dbu)}] \
  [expr {round([dict get $::outline die_w]  * $dbu)}] \
  [expr {round([dict get $::outline die_h]  * $dbu)}]]

odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}$keepout
}

# The tap step cuts rows only around instances, so rows in the quarter are
# shortened here to end at the notch's vertical edge. The row under the
# notch edge goes too, because its upper rail would lie on the edge, where
# the keep-out stops the grid.
lassign $keepout keep_x keep_y
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $keep_y || [$box xMax] <= $keep_x} {
    continue
  }
  set site   [$row getSite]
  set name   [$row getName]
  set orient [$row getOrient]
  set x      [$box xMin]
  set y      [$box yMin]
  set step   [$row getSpacing]
  set sites  [expr {($keep_x - $x) / $step}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $step
  }
}
