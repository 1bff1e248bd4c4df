# ============================================================================
# clock.tcl
# Top clock structure: gate copies and partition feeds
# ============================================================================
# The tree builder counts a clock gate with the latency of its gated subtree
# and a partition with the insertion delay of its view, and clocks both that
# much before the registers. Across the top that cost the gates' enables up
# to 300 ps (runs/ece_top/cts.rst). The top therefore builds its clock in
# three parts. Each gate is copied so that every copy drives one cluster of
# at most top_gate_sinks registers directly, with no tree of its own below
# it. The tree is then built for the registers and the gate copies together,
# with no insertion delay. Last, each partition gets a repeated line of its
# own from the clock pin along the strips and channels, padded so that its
# registers meet the top's.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set ::top_gate_cell      ICGx4_ASAP7_75t_L
set ::top_gate_sinks     20
set ::top_gate_radius_um 12
set ::top_feed_cell      BUFx12f_ASAP7_75t_L
set ::top_feed_grid_um   5
set ::top_feed_step_um   60
set ::top_delay_cell     BUFx24_ASAP7_75t_L
set ::top_delay_ps       25
set ::top_feed_tolerance 10

# ----------------------------------------------------------------------------
# Clock gate copies
# ----------------------------------------------------------------------------
# Sinks grouped by k-means on their positions (dbu)
proc top_clusters {points count} {
  set sorted  [lsort -integer -index 0 $points]
  set centers {}
  for {set index 0} {$index < $count} {incr index} {
    set point [lindex $sorted [expr {int(($index + 0.5) * [llength $points] / $count)}]]
    lappend centers [lrange $point 0 1]
  }
  for {set round 0} {$round < 12} {incr round} {
    set groups [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set best     0
      set distance ""
      set index    0
      foreach center $centers {
        set d [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
        if {$distance eq "" || $d < $distance} {
          set distance $d
          set best     $index
        }
        incr index
      }
      lset groups $best [linsert [lindex $groups $best] end $point]
    }
    set centers {}
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach point $group {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      set size [expr {max(1, [llength $group])}]
      lappend centers [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
    }
  }
  return [list $groups $centers]
}

# Largest distance of a sink from its cluster's center (dbu)
proc top_cluster_radius {groups centers} {
  set largest 0
  foreach group $groups center $centers {
    foreach point $group {
      set distance [expr {abs([lindex $point 0] - [lindex $center 0]) + abs([lindex $point 1] - [lindex $center 1])}]
      set largest  [expr {max($largest, $distance)}]
    }
  }
  return $largest
}

# Sinks in the largest cluster
proc top_cluster_largest {groups} {
  set largest 0
  foreach group $groups {
    set largest [expr {max($largest, [llength $group])}]
  }
  return $largest
}

# A new pin on a net that may be marked dont_touch (the scan enable)
proc top_connect {iterm net} {
  set touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $touch
}

# Every gate and its copies move to new gated nets with plain names, so that
# the tree builder can be told to leave them alone. Returns those nets.
proc top_gate_copies {} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::top_gate_cell]
  set gates  {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }

  set radius [expr {$::top_gate_radius_um * [$block getDbUnitsPerMicron]}]
  set nets   {}
  set copies 0
  set number 0
  foreach gate $gates {
    set gated  [[$gate findITerm GCLK] getNet]
    set points {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $x $y $iterm]
      }
    }
    # A cluster whose registers are spread wider than top_gate_radius_um
    # would put a long wire behind its copy, and k-means alone left dense
    # clusters of up to 52 registers on one ICGx4, whose clock pins all
    # passed 90 ps of slew at SS in the eighth build. The count grows until
    # every cluster meets both bounds.
    set count [expr {int(ceil([llength $points] / double($::top_gate_sinks)))}]
    while {1} {
      lassign [top_clusters $points $count] groups centers
      if {([top_cluster_radius $groups $centers] <= $radius &&
           [top_cluster_largest $groups] <= $::top_gate_sinks) || $count >= [llength $points]} {
        break
      }
      set count [expr {min([llength $points], $count + max(1, $count / 4))}]
    }

    set clock  [[$gate findITerm CLK] getNet]
    set enable [[$gate findITerm ENA] getNet]
    set test   [[$gate findITerm SE] getNet]
    $gate swapMaster $master
    [$gate findITerm GCLK] disconnect
    odb::dbNet_destroy $gated

    set index 0
    foreach group $groups center $centers {
      if {[llength $group] == 0} {
        continue
      }
      if {$index == 0} {
        set copy $gate
      } else {
        set copy [odb::dbInst_create $block $master "[$gate getName]_copy$index"]
        [$copy findITerm CLK] connect $clock
        top_connect [$copy findITerm ENA] $enable
        top_connect [$copy findITerm SE] $test
        incr copies
      }
      set net [odb::dbNet_create $block "gated_clk_${number}_$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach point $group {
        [lindex $point 2] connect $net
      }
      $copy setLocation {*}[lmap value $center {expr {int($value)}}]
      $copy setPlacementStatus PLACED
      lappend nets [$net getName]
      incr index
    }
    incr number
  }
  utl::info FLW 960 "[llength $gates] clock gates: $copies copies added, [llength $nets] gated nets."
  return $nets
}

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------
proc top_partitions {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

proc top_partition_detach {} {
  foreach inst [top_partitions] {
    [$inst findITerm clk] disconnect
  }
  utl::info FLW 961 "Took [llength [top_partitions]] partition clock pins off the clock net."
}

# Rising clock arrival at a pin, in ps, at one corner
proc top_arrival {pin_name corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  if {![dict exists $times clk $corner]} {
    utl::error FLW 962 "No clock arrival at $pin_name."
  }
  return [expr {[dict get $times clk $corner] * 1e12}]
}

# The insertion delay that a partition's slow view gives its clock pin (ps)
proc top_insertion {master} {
  foreach lib $::env(SLOW_LIB_FILES) {
    if {[file rootname [file tail $lib]] ne "${master}_slow"} {
      continue
    }
    set text [read [set channel [open $lib]]]
    close $channel
    if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> delay]} {
      return $delay
    }
  }
  utl::error FLW 963 "No clock insertion delay for $master in SLOW_LIB_FILES."
}

# ----------------------------------------------------------------------------
# Strip trees
# ----------------------------------------------------------------------------
# Built over the sinks' bounding box, one tree put its root in the notch
# corner, 231 um from the clock pin, and ran its branches across the
# partitions, where no row holds a buffer: a register 80 um from the pin was
# reached over about 800 um of wire, and the arrivals at FF spread over
# 204 ps, which caused 1,261 of the 1,311 register-to-register hold misses
# before repair (runs/ece_top/first_pass.rst). Each strip therefore gets a
# tree of its own from a root at its sinks' centroid, and each root is fed
# from the clock pin by a repeated line along the rows, padded so that the
# strips' mean arrivals meet at SS. Sinks in the channels between the
# partitions join the strip whose root is nearest.
set ::top_strip_cell  BUFx24_ASAP7_75t_L
set ::top_strip_names $::env(TOP_CLOCK_STRIPS)

# Strip of a point (dbu): south, west, notch or north (the margin above the
# northwest row), or "" for a channel
proc top_strip_of {x y} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set south [expr {[$core yMin] + ($::env(TOP_SOUTH_STRIP_UM) + 1.0) * $dbu}]
  set west  [expr {[$core xMin] + ($::env(TOP_WEST_STRIP_UM) + 1.0) * $dbu}]
  if {$y < $south} {
    return south
  }
  if {$x < $west} {
    return west
  }
  if {[top_notch_rows_contain $x $y]} {
    return notch
  }
  if {$y >= [top_north_margin]} {
    return north
  }
  return ""
}

# Lowest top edge of the partitions in the northwest row (dbu)
proc top_north_margin {} {
  if {![info exists ::top_north_low]} {
    set block [ord::get_db_block]
    set half  [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
    set low   ""
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] isBlock] && [$box yMin] >= $half} {
        set low [expr {$low eq "" ? [$box yMax] : min($low, [$box yMax])}]
      }
    }
    if {$low eq ""} {
      utl::error FLW 987 "No partition in the northwest row to find the north margin."
    }
    set ::top_north_low $low
  }
  return $::top_north_low
}

# The notch strip's rows are the ones east of the west strip and above the
# south row of partitions that no partition covers from above: the rows
# whose band holds no partition north of it.
proc top_notch_rows_contain {x y} {
  if {![info exists ::top_notch_band]} {
    set block [ord::get_db_block]
    set high  ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL" &&
          [string match u_slice* [$inst getName]]} {
        set box [$inst getBBox]
        # The notch strip lies on top of the slices of the south row that
        # have no block above them: take the highest slice top east of the
        # core's middle.
        if {[$box xMin] > ([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2} {
          set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
        }
      }
    }
    if {$high eq ""} {
      utl::error FLW 988 "No slice east of the core's middle to find the notch strip."
    }
    set ::top_notch_band [list $high [expr {$high + ($::env(TOP_NOTCH_STRIP_UM) + 1.0) * [$block getDbUnitsPerMicron]}]]
  }
  lassign $::top_notch_band low high
  return [expr {$y >= $low && $y < $high}]
}

# Every clock sink of the clock net goes behind the root of its strip.
# Returns the roots' output nets, which the tree builder is given.
proc top_strip_roots {} {
  set block  [ord::get_db_block]
  set source [[$block findBTerm clk] getNet]
  set groups [dict create]
  set loose  {}
  foreach iterm [$source getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set strip [top_strip_of $x $y]
    if {$strip eq ""} {
      lappend loose [list $x $y $iterm]
    } else {
      dict lappend groups $strip [list $x $y $iterm]
    }
  }
  foreach strip $::top_strip_names {
    if {![dict exists $groups $strip]} {
      utl::error FLW 989 "No clock sink in the $strip strip."
    }
  }
  foreach strip [dict keys $groups] {
    if {$strip ni $::top_strip_names} {
      utl::error FLW 978 "The $strip strip holds clock sinks but is not in TOP_CLOCK_STRIPS."
    }
  }

  # Centroids of the strips' own sinks, then the channel sinks by distance
  set centers [dict create]
  dict for {strip members} $groups {
    set sx 0.0
    set sy 0.0
    foreach member $members {
      set sx [expr {$sx + [lindex $member 0]}]
      set sy [expr {$sy + [lindex $member 1]}]
    }
    dict set centers $strip [list [expr {int($sx / [llength $members])}] [expr {int($sy / [llength $members])}]]
  }
  foreach member $loose {
    lassign $member x y
    set best ""
    set near ""
    dict for {strip center} $centers {
      lassign $center cx cy
      set d [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$near eq "" || $d < $near} {
        set near $d
        set best $strip
      }
    }
    dict lappend groups $best $member
  }

  lassign [top_free_grid] step free
  set nets {}
  foreach strip $::top_strip_names {
    lassign [dict get $centers $strip] cx cy
    lassign [top_nearest_free $free $step $cx $cy] gx gy
    set root [top_clock_buffer clkstrip_$strip $::top_strip_cell [expr {$gx * $step}] [expr {$gy * $step}]]
    # The tree builder skips a net whose driver is a buffer that the flow
    # inserted for timing (CTS-0105).
    $root setSourceType NETLIST
    set net [top_clock_net clkstrip_${strip}_net]
    [$root findITerm Y] connect $net
    foreach member [dict get $groups $strip] {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $net
    }
    [$root findITerm A] connect $source
    lappend nets clkstrip_${strip}_net
    utl::info FLW 990 [format "Strip %s: %d clock sinks, root at (%.1f, %.1f) um." $strip \
      [llength [dict get $groups $strip]] [expr {$gx * $step / double([$block getDbUnitsPerMicron])}] \
      [expr {$gy * $step / double([$block getDbUnitsPerMicron])}]]
  }
  utl::info FLW 991 "[llength $loose] channel sinks joined the nearest strip."
  return $nets
}

# Each strip root gets a line of top_feed_cell repeaters from the clock pin,
# one every top_feed_step_um of path along the rows.
proc top_strip_feed {} {
  set block  [ord::get_db_block]
  set port   [$block findBTerm clk]
  set source [$port getNet]
  lassign [top_free_grid] step free
  lassign [$port getFirstPinLocation] found port_x port_y
  set start  [top_nearest_free $free $step $port_x $port_y]
  set every  [expr {max(1, int($::top_feed_step_um / $::top_feed_grid_um))}]
  foreach strip $::top_strip_names {
    set root [$block findInst clkstrip_$strip]
    lassign [[$root findITerm A] getAvgXY] found root_x root_y
    set path  [top_path $free $start [top_nearest_free $free $step $root_x $root_y]]
    set net   $source
    set count 0
    for {set index 0} {$index < [llength $path]} {incr index $every} {
      lassign [lindex $path $index] x y
      set buffer [top_clock_buffer clkline_${strip}_$count $::top_feed_cell \
                    [expr {$x * $step}] [expr {$y * $step}]]
      [$buffer findITerm A] connect $net
      set net [top_clock_net clkline_${strip}_net$count]
      [$buffer findITerm Y] connect $net
      incr count
    }
    [$root findITerm A] disconnect
    [$root findITerm A] connect $net
    utl::info FLW 992 [format "Strip %s root fed through %d repeaters over %.0f um." \
      $strip $count [expr {[llength $path] * $::top_feed_grid_um}]]
  }
}

# The tree builder clones a strip root whose sinks form a distant cluster,
# and connects the clone to the root's input with its own repeaters. The
# clone's registers then hang on the clock pin with no feed and no tree:
# 89 load port registers in the north strip were clocked 390 ps early in
# the eleventh build (runs/ece_top/twelfth_build.rst). Once the roots have
# their feeds, each clone taps its strip's feed at the repeater nearest to
# it, and the repeaters that the tree builder gave it, which then drive
# nothing, are removed. Delay cells bring it to the rest of its strip.
proc top_strip_clones {} {
  set block  [ord::get_db_block]
  set source [[$block findBTerm clk] getNet]
  lassign [top_free_grid] step free
  set every  [expr {max(1, int($::top_feed_step_um / $::top_feed_grid_um))}]
  set clones {}
  foreach inst [$block getInsts] {
    if {[regexp {^clone_\d+_clkstrip_(\w+)$} [$inst getName] all strip]} {
      lappend clones [list $inst $strip]
    }
  }
  foreach entry $clones {
    lassign $entry clone strip
    set root [$block findInst clkstrip_$strip]
    if {$root eq "NULL"} {
      utl::error FLW 977 "[$clone getName] has no strip root."
    }
    [$clone findITerm A] disconnect
    lassign [[$clone findITerm A] getAvgXY] found clone_x clone_y
    set tap  ""
    set near ""
    foreach inst [$block getInsts] {
      if {[string match clkline_${strip}_* [$inst getName]]} {
        lassign [[$inst findITerm Y] getAvgXY] found x y
        set distance [expr {abs($x - $clone_x) + abs($y - $clone_y)}]
        if {$near eq "" || $distance < $near} {
          set near $distance
          set tap  $inst
        }
      }
    }
    if {$tap eq ""} {
      utl::error FLW 972 "The $strip strip has no feed to tap for [$clone getName]."
    }
    lassign [[$tap findITerm Y] getAvgXY] found tap_x tap_y
    set path  [top_path $free [top_nearest_free $free $step $tap_x $tap_y] \
                 [top_nearest_free $free $step $clone_x $clone_y]]
    set line  [[$tap findITerm Y] getNet]
    set count 0
    for {set index $every} {$index < [llength $path]} {incr index $every} {
      lassign [lindex $path $index] x y
      set buffer [top_clock_buffer clkline_[$clone getName]_$count $::top_feed_cell \
                    [expr {$x * $step}] [expr {$y * $step}]]
      [$buffer findITerm A] connect $line
      set line [top_clock_net clkline_[$clone getName]_net$count]
      [$buffer findITerm Y] connect $line
      incr count
    }
    [$clone findITerm A] connect $line
    utl::info FLW 975 "[$clone getName] moved behind [$tap getName] through $count repeaters."
  }
  utl::info FLW 971 "[top_remove_idle $source] idle repeaters removed from the clock pin's net."
  return [lmap entry $clones {lindex $entry 0}]
}

# Removes the buffers below a clock net whose outputs drive nothing, from
# the leaves up, and returns their count. The tree builder's dummy loads
# have no output net and stay.
proc top_remove_idle {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A" && [$inst findITerm Y] ne "NULL" &&
        [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend buffers $inst
    }
  }
  set removed 0
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    incr removed [top_remove_idle $output]
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  return $removed
}

# Mean clock arrival of the registers whose clock pins are given (ps)
proc top_mean_arrival {iterms corner} {
  sta::worst_slack_cmd max
  set sum   0.0
  set count 0
  foreach iterm $iterms {
    set times [::clock_arrival::at_vertex [lindex [[get_pins [top_pin_name $iterm]] vertices] 0] rise]
    if {[dict exists $times clk $corner]} {
      set sum [expr {$sum + [dict get $times clk $corner] * 1e12}]
      incr count
    }
  }
  return [expr {$count > 0 ? $sum / $count : 0.0}]
}

# Register clock pins below a net, through clock buffers and gates
proc top_sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set output [$inst findITerm GCLK]
    } elseif {[$master isSequential]} {
      lappend sinks $iterm
      continue
    } else {
      set output [$inst findITerm Y]
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend sinks {*}[top_sinks_below [$output getNet]]
    }
  }
  return $sinks
}

# Delay cells ahead of each root clone, until its registers' mean arrival
# at SS is within top_delay_ps of the rest of its strip's.
proc top_clone_balance {clones} {
  set corner [lindex $::env(CORNERS) 0]
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set added 0
    foreach clone $clones {
      set own    [top_sinks_below [[$clone findITerm Y] getNet]]
      regexp {clkstrip_(\w+)$} [$clone getName] all strip
      set root   [[ord::get_db_block] findInst clkstrip_$strip]
      set others {}
      foreach iterm [top_sinks_below [[$root findITerm Y] getNet]] {
        if {[lsearch -exact $own $iterm] < 0} {
          lappend others $iterm
        }
      }
      set early [top_mean_arrival $own $corner]
      set late  [top_mean_arrival $others $corner]
      set count [expr {int(($late - $early) / $::top_delay_ps)}]
      utl::info FLW 974 [format "%s, round %d: mean %.1f ps, rest of strip %.1f ps, %d delay cells." \
        [$clone getName] $round $early $late $count]
      if {$count > 0} {
        set net  [[$clone findITerm A] getNet]
        set keep {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [$iterm getInst] ne $clone} {
            lappend keep [[$iterm getInst] getName]
          }
        }
        top_delay_ahead $net $keep $count clkpad_[$clone getName]_$round
        incr added $count
      }
    }
    if {$added == 0} {
      break
    }
    detailed_placement
  }
}

# ----------------------------------------------------------------------------
# Leaf groups
# ----------------------------------------------------------------------------
# The strip trees leave their leaves' arrivals spread: in the twelfth build
# the registers of the south strip came between 725 and 774 ps at SS (tenth
# to ninetieth percentile) and those of the west strip between 725 and
# 791 ps, and a gate copy with 19 registers came 23 ps after one with 13 on
# the next leaf. Neighbouring registers on different leaves then missed
# hold by up to 110 ps at FF before repair, scan paths from one register to
# the next among them, and the repair put in 9,160 buffers (the top's
# twelfth build record, "Global route"). Each group of registers that one cell
# clocks, a gate copy or a tree buffer's own registers, is therefore
# brought to its strip's median: an early group gets delay cells ahead of
# it, and a late one moves to a tree net that is early enough, within
# top_leaf_radius_um, through delay cells where the nearest such net is
# earlier still. Both are measured again in the next round. On the twelfth
# build's tree, four rounds took the south strip's registers from 711 to
# 834 ps at SS to 754 to 816 ps.
set ::top_leaf_cell      BUFx4f_ASAP7_75t_L
set ::top_leaf_delay_ps  11
set ::top_leaf_window_ps 8
set ::top_leaf_radius_um 40

proc top_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The strip of a tree buffer: the one named by the first strip line, pad,
# root or root clone above it, or "" where the tree has none
proc top_tree_strip {inst} {
  for {set depth 0} {$depth < 100 && $inst ne ""} {incr depth} {
    set name [$inst getName]
    if {[regexp {^(clkstrip|clkline|clkpad|clone)_} $name] &&
        [regexp {(south|west|notch|north)} $name strip]} {
      return $strip
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set inst [top_driver [$input getNet]]
  }
  return ""
}

# {key {strip sinks pins}}: for each gate copy, its clock pin and its
# registers' clock pins; for each tree buffer, the clock pins of the
# registers that it drives directly, as both
proc top_leaf_groups {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$clock getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set driver [top_driver [$clock getNet]]
    if {$driver eq ""} {
      continue
    }
    set cell [[$driver getMaster] getName]
    if {[string match ICG* $cell]} {
      set sink [$driver findITerm CLK]
      if {[$sink getNet] eq "NULL"} {
        continue
      }
      set leaf [top_driver [$sink getNet]]
    } elseif {[string match BUF* $cell]} {
      set sink $clock
      set leaf $driver
    } else {
      continue
    }
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
      continue
    }
    set key [$driver getName]
    if {![dict exists $groups $key]} {
      set strip [top_tree_strip $leaf]
      if {$strip eq ""} {
        continue
      }
      dict set groups $key [list $strip {} {}]
    }
    lassign [dict get $groups $key] strip sinks pins
    if {$sink eq $clock || [llength $sinks] == 0} {
      lappend sinks $sink
    }
    lappend pins [top_pin_name $clock]
    dict set groups $key [list $strip $sinks $pins]
  }
  return $groups
}

# Weighted median of {mean count} pairs
proc top_leaf_median {entries} {
  set entries [lsort -real -index 0 $entries]
  set total 0
  foreach entry $entries {
    incr total [lindex $entry 1]
  }
  set seen 0
  foreach entry $entries {
    incr seen [lindex $entry 1]
    if {2 * $seen >= $total} {
      return [lindex $entry 0]
    }
  }
  return 0.0
}

proc top_leaf_balance {rounds} {
  set corner [lindex $::env(CORNERS) 0]
  set block  [ord::get_db_block]
  set radius [expr {$::top_leaf_radius_um * [$block getDbUnitsPerMicron]}]
  set source [[$block findBTerm clk] getNet]
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set groups [top_leaf_groups]
    set means  [dict create]
    set lists  [dict create]
    dict for {key group} $groups {
      lassign $group strip sinks pins
      set sum 0.0
      foreach pin $pins {
        set sum [expr {$sum + [top_arrival $pin $corner]}]
      }
      set mean [expr {$sum / [llength $pins]}]
      dict set means $key $mean
      dict lappend lists $strip [list $mean [llength $pins]]
    }
    set targets [dict create]
    dict for {strip entries} $lists {
      dict set targets $strip [top_leaf_median $entries]
    }
    set taps [top_tree_taps $corner]
    set up   0
    set down 0
    set cells 0
    dict for {key group} $groups {
      lassign $group strip sinks pins
      set offset [expr {[dict get $means $key] - [dict get $targets $strip]}]
      set first  [lindex $sinks 0]
      set net    [$first getNet]
      if {$offset < -$::top_leaf_window_ps} {
        set count [expr {int(-$offset / $::top_leaf_delay_ps)}]
        if {$count == 0} {
          continue
        }
        top_delay_sinks $sinks $net $count $::top_leaf_cell clkleaf ::top_leaf_delays
        incr down
        incr cells $count
      } elseif {$offset > $::top_leaf_window_ps && ![string match clkleaf_* [[top_driver $net] getName]]} {
        set wanted [expr {[top_arrival [top_pin_name $first] $corner] - $offset}]
        set moved  [top_tap_earlier $sinks $taps $wanted $radius $::top_leaf_window_ps \
                      $::top_leaf_cell $::top_leaf_delay_ps clkleaf ::top_leaf_delays]
        if {$moved ne ""} {
          incr up
          incr cells [lindex $moved 1]
        }
      }
    }
    set removed [top_remove_idle $source]
    utl::info FLW 976 [format "Leaf groups, round %d: %d groups, %d delayed, %d moved to earlier taps, %d delay cells, %d idle buffers removed." \
      $round [dict size $groups] $down $up $cells $removed]
    dict for {strip target} $targets {
      utl::info FLW 978 [format "  strip %s: median group %.1f ps." $strip $target]
    }
    if {$up + $down == 0} {
      break
    }
  }
}
set ::top_leaf_delays 0

# A chain of count cells from net to the given sinks, placed at the first
# sink. The cells and their nets are named prefix_N and prefix_netN, with N
# from the counter named by counter.
proc top_delay_sinks {sinks net count cell prefix counter} {
  upvar #0 $counter number
  lassign [[lindex $sinks 0] getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    incr number
    set buffer [top_clock_buffer ${prefix}_$number $cell $x $y]
    set next   [top_clock_net ${prefix}_net$number]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    set net $next
  }
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
}

# Moves late sinks to the nearest tree net within radius whose arrival is
# wanted, less at most twice the window. Where no net near enough is that
# late, the sinks take the latest earlier one within radius, at most
# 100 ps before wanted, through delay cells. Returns {net cells}, or "" when
# neither is found.
proc top_tap_earlier {sinks taps wanted radius window cell delay prefix counter} {
  set first [lindex $sinks 0]
  set own   [$first getNet]
  lassign [$first getAvgXY] found x y
  set best     ""
  set distance ""
  set early    ""
  set latest   ""
  foreach tap $taps {
    lassign $tap arrival tap_x tap_y tap_net
    set d [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$tap_net eq $own || $d > $radius || $arrival > $wanted} {
      continue
    }
    if {$arrival >= $wanted - 2 * $window} {
      if {$distance eq "" || $d < $distance} {
        set distance $d
        set best     $tap_net
      }
    } elseif {$arrival >= $wanted - 100 && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
      set early  $tap_net
    }
  }
  if {$best ne ""} {
    foreach sink $sinks {
      $sink disconnect
      $sink connect $best
    }
    return [list $best 0]
  }
  if {$early ne ""} {
    set count [expr {max(1, int(round(($wanted - $latest) / double($delay))))}]
    top_delay_sinks $sinks $early $count $cell $prefix $counter
    return [list $early $count]
  }
  return ""
}

# Mean register arrival of each strip at one corner (ps)
proc top_strip_means {corner} {
  set block [ord::get_db_block]
  set sums  [dict create]
  sta::worst_slack_cmd max
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set strip [top_strip_of $x $y]
    if {$strip eq ""} {
      continue
    }
    # Registers and lockup latches on pclk have no clk arrival.
    set times [::clock_arrival::at_vertex [lindex [[get_pins [top_pin_name $iterm]] vertices] 0] rise]
    if {![dict exists $times clk $corner]} {
      continue
    }
    set arrival [expr {[dict get $times clk $corner] * 1e12}]
    if {![dict exists $sums $strip]} {
      dict set sums $strip {0.0 0}
    }
    lassign [dict get $sums $strip] sum count
    dict set sums $strip [list [expr {$sum + $arrival}] [expr {$count + 1}]]
  }
  set means [dict create]
  dict for {strip value} $sums {
    lassign $value sum count
    dict set means $strip [expr {$sum / $count}]
  }
  return $means
}

# Delay cells ahead of each early strip root, until every strip's mean
# register arrival at SS is within top_delay_ps of the latest strip's.
proc top_strip_balance {} {
  set corner [lindex $::env(CORNERS) 0]
  set block  [ord::get_db_block]
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set means [top_strip_means $corner]
    set late  0.0
    dict for {strip mean} $means {
      set late [expr {max($late, $mean)}]
    }
    set added 0
    foreach strip $::top_strip_names {
      set mean  [dict get $means $strip]
      set count [expr {int(($late - $mean) / $::top_delay_ps)}]
      utl::info FLW 993 [format "Strip %s, round %d: mean %.1f ps, latest %.1f ps, %d delay cells." \
        $strip $round $mean $late $count]
      if {$count > 0} {
        set root [$block findInst clkstrip_$strip]
        set net  [[$root findITerm A] getNet]
        top_delay_ahead $net {} $count clkpad_${strip}_$round
        incr added $count
      }
    }
    if {$added == 0} {
      break
    }
    detailed_placement
  }
}

# ----------------------------------------------------------------------------
# Partition feeds
# ----------------------------------------------------------------------------
# The free area is what the rows cover, on a grid of top_feed_grid_um.
proc top_free_grid {} {
  set block [ord::get_db_block]
  set step  [expr {int($::top_feed_grid_um * [$block getDbUnitsPerMicron])}]
  set free  [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [expr {[$box xMin] / $step}]} {$x * $step + $step / 2 <= [$box xMax]} {incr x} {
      for {set y [expr {[$box yMin] / $step}]} {$y * $step + $step / 2 <= [$box yMax]} {incr y} {
        if {$x * $step + $step / 2 >= [$box xMin] && $y * $step + $step / 2 >= [$box yMin]} {
          dict set free "$x $y" 1
        }
      }
    }
  }
  return [list $step $free]
}

proc top_nearest_free {free step x y} {
  set cx [expr {$x / $step}]
  set cy [expr {$y / $step}]
  for {set radius 0} {$radius < 50} {incr radius} {
    for {set dx -$radius} {$dx <= $radius} {incr dx} {
      for {set dy -$radius} {$dy <= $radius} {incr dy} {
        if {[dict exists $free "[expr {$cx + $dx}] [expr {$cy + $dy}]"]} {
          return [list [expr {$cx + $dx}] [expr {$cy + $dy}]]
        }
      }
    }
  }
  utl::error FLW 964 "No free row area near ($x, $y)."
}

# Shortest path over free grid cells, from one cell to another
proc top_path {free from to} {
  set previous [dict create $from ""]
  set queue    [list $from]
  while {[llength $queue] > 0} {
    set queue [lassign $queue cell]
    if {$cell eq $to} {
      break
    }
    lassign $cell x y
    foreach next [list [list [expr {$x + 1}] $y] [list [expr {$x - 1}] $y] \
                       [list $x [expr {$y + 1}]] [list $x [expr {$y - 1}]]] {
      if {[dict exists $free $next] && ![dict exists $previous $next]} {
        dict set previous $next $cell
        lappend queue $next
      }
    }
  }
  if {![dict exists $previous $to]} {
    utl::error FLW 965 "No path through the free area from $from to $to."
  }
  set path {}
  for {set cell $to} {$cell ne ""} {set cell [dict get $previous $cell]} {
    set path [linsert $path 0 $cell]
  }
  return $path
}

proc top_clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setSourceType TIMING
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc top_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Each partition pin is driven through a line of top_feed_cell repeaters,
# one every top_feed_step_um of path, that starts at the clock pin.
proc top_partition_feed {} {
  set block  [ord::get_db_block]
  set port   [$block findBTerm clk]
  set source [$port getNet]
  lassign [top_free_grid] step free
  lassign [$port getFirstPinLocation] found port_x port_y
  set start  [top_nearest_free $free $step $port_x $port_y]
  set every  [expr {max(1, int($::top_feed_step_um / $::top_feed_grid_um))}]

  foreach inst [top_partitions] {
    set name [$inst getName]
    set pin  [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set path [top_path $free $start [top_nearest_free $free $step $pin_x $pin_y]]

    set net   $source
    set count 0
    for {set index 0} {$index < [llength $path]} {incr index $every} {
      lassign [lindex $path $index] x y
      set buffer [top_clock_buffer clkfeed_${name}_$count $::top_feed_cell \
                    [expr {$x * $step}] [expr {$y * $step}]]
      [$buffer findITerm A] connect $net
      set net [top_clock_net clkfeed_${name}_net$count]
      [$buffer findITerm Y] connect $net
      incr count
    }
    lassign [lindex $path end] x y
    set buffer [top_clock_buffer clkfeed_${name}_$count $::top_feed_cell \
                  [expr {$x * $step}] [expr {$y * $step}]]
    [$buffer findITerm A] connect $net
    set net [top_clock_net clkfeed_${name}_net$count]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    utl::info FLW 966 [format "Partition %s fed through %d repeaters over %.0f um." \
      $name [expr {$count + 1}] [expr {[llength $path] * $::top_feed_grid_um}]]
  }
}

# Delay buffers ahead of every load of a net but the ones named
proc top_delay_ahead {net keep count prefix} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $keep [[$iterm getInst] getName]] < 0} {
      lappend loads $iterm
    }
  }
  set anchor [lindex $loads 0]
  lassign [$anchor getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    set buffer [top_clock_buffer ${prefix}_$index $::top_delay_cell $x $y]
    set next   [top_clock_net ${prefix}_net$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    set net $next
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# Pads each feed, or the registers' root where a feed is too slow, so that
# each partition's registers meet the mean register arrival at SS.
proc top_partition_balance {} {
  set corner [lindex $::env(CORNERS) 0]
  set block  [ord::get_db_block]
  estimate_parasitics -placement

  set source [[$block findBTerm clk] getNet]
  set feeds  {}
  foreach inst [top_partitions] {
    lappend feeds clkfeed_[$inst getName]_0
  }

  set late 0
  foreach inst [top_partitions] {
    set name   [$inst getName]
    set target [expr {[mean_clock_arrival clk $corner] - [top_insertion [[$inst getMaster] getName]]}]
    set late   [expr {max($late, [top_arrival $name/clk $corner] - $target)}]
  }
  if {$late > $::top_feed_tolerance} {
    set count [expr {int(ceil($late / $::top_delay_ps))}]
    top_delay_ahead $source $feeds $count clkdelay_registers
    estimate_parasitics -placement
    utl::info FLW 967 "Registers' root delayed by $count cells."
  }

  foreach inst [top_partitions] {
    set name   [$inst getName]
    set target [expr {[mean_clock_arrival clk $corner] - [top_insertion [[$inst getMaster] getName]]}]
    set early  [expr {$target - [top_arrival $name/clk $corner]}]
    set count  0
    set step   [expr {int(round($early / $::top_delay_ps))}]

    # The cells' delay depends on their load, so the first estimate is
    # corrected one cell at a time.
    while {$step > 0 && $count < 40} {
      set net [[[$block findInst clkfeed_${name}_0] findITerm Y] getNet]
      top_delay_ahead $net {} $step clkdelay_${name}_$count
      estimate_parasitics -placement
      incr count $step
      set early [expr {$target - [top_arrival $name/clk $corner]}]
      set step  [expr {$early > $::top_delay_ps / 2.0 ? 1 : 0}]
    }
    utl::info FLW 968 [format "Partition %s clock %.1f ps, target %.1f ps, %d delay cells." \
      $name [top_arrival $name/clk $corner] $target $count]
  }
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Port budgets count from the mean register arrival, and the tree leaves the
# port registers between 67 ps early and 101 ps late at SS, while sign-off
# holds them within 5% of the period. Inputs that arrive late miss hold by
# the same amount, and the hold buffers that repair them cost setup once the
# west strip is legalized. Each port register's clock is therefore moved:
# registers that capture an input ahead of the mean, registers that launch
# an output after it, by top_port_offset_ps. A search radius of 100 um in
# place of 40 made the late registers later still (up to 184 ps), since the
# long wires slowed the taps they joined.
set ::top_port_offset_ps  20
set ::top_port_window_ps  12
set ::top_port_delay_cell BUFx4f_ASAP7_75t_L
set ::top_port_delay_ps   11
set ::top_port_radius_um  40

# Registers that capture from an input port (in) or launch to an output
# port (out), found through the combinational cells between. A register
# that does both counts as out. Every cell with a clock pin ends the walk.
proc top_port_walk {net direction depth} {
  if {$depth > 24 || [info exists ::top_port_seen($net)]} {
    return
  }
  set ::top_port_seen($net) 1
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {$direction eq "in" && [$iterm isInputSignal]} {
      if {[$master findMTerm CLK] ne "NULL"} {
        if {[[$iterm getMTerm] getName] eq "D" && ![info exists ::top_port_found([$inst getName])]} {
          set ::top_port_found([$inst getName]) in
        }
        continue
      }
      foreach next [$inst getITerms] {
        if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
          top_port_walk [$next getNet] in [expr {$depth + 1}]
        }
      }
    } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
      if {[$master findMTerm CLK] ne "NULL"} {
        set ::top_port_found([$inst getName]) out
        continue
      }
      foreach next [$inst getITerms] {
        if {[$next isInputSignal] && [$next getNet] ne "NULL" && [[$next getNet] getSigType] eq "SIGNAL"} {
          top_port_walk [$next getNet] out [expr {$depth + 1}]
        }
      }
    }
  }
}

proc top_port_registers {} {
  array unset ::top_port_found
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^(ing|cpl|ld|fl)_} [$bterm getName]]} {
      continue
    }
    array unset ::top_port_seen
    top_port_walk [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}] 0
  }

  # Registers that capture from the XOR partition's outputs, the delta
  # stages above all, are moved like input port registers. The nets across
  # the partition's edge take no hold buffer, so their hold comes from the
  # clock alone: on one tree, the delta stages were clocked 29 to 111 ps
  # after u_xor launched at FF and 539 endpoints missed hold by up to
  # 72 ps after repair (runs/ece_top/first_pass.rst). The partition's clock
  # pin is balanced to the mean register arrival, so the target offset
  # holds against its launch too.
  set xor [[ord::get_db_block] findInst u_xor]
  if {$xor eq "NULL"} {
    utl::error FLW 994 "No instance u_xor."
  }
  foreach iterm [$xor getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      array unset ::top_port_seen
      top_port_walk [$iterm getNet] in 0
    }
  }
  return [array get ::top_port_found]
}

# The pin through which a port register takes its clock: its gate copy's
# clock pin where a gate drives it, else its own
proc top_port_sink {inst} {
  set clock  [$inst findITerm CLK]
  set driver ""
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
    return [$driver findITerm CLK]
  }
  return $clock
}

proc top_pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Buffers of the register tree, with their output arrival (ps) and place
# (dbu). The partition feeds are left out, since their lines are balanced
# on their own, and so are the port delay cells.
proc top_tree_taps {corner} {
  set block [ord::get_db_block]
  set taps  {}
  set nets  [list [[$block findBTerm clk] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] ||
          [regexp {^(clkfeed_|clkdelay_u_|clkport_)} [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} {
        continue
      }
      lassign [$output getAvgXY] found x y
      lappend taps [list [top_arrival [top_pin_name $output] $corner] $x $y [$output getNet]]
      lappend nets [$output getNet]
    }
  }
  return $taps
}

# A late sink moves to the nearest tree buffer that is early enough, within
# top_port_radius_um, or through delay cells to an earlier one (in the
# twelfth build, ports' registers stayed up to 81.6 ps late at SS where no
# tree buffer near them was early enough), and an early one gets delay
# cells ahead of it. Both
# are measured again in the next round. The count of cells is rounded down,
# since their delay grows with the wire.
proc top_port_skew {rounds} {
  set corner    [lindex $::env(CORNERS) 0]
  set block     [ord::get_db_block]
  set registers [top_port_registers]

  set sinks   [dict create]
  set members [dict create]
  set targets [dict create]
  dict for {name kind} $registers {
    set inst [$block findInst $name]
    set sink [top_port_sink $inst]
    set key  [top_pin_name $sink]
    dict set sinks $key $sink
    dict lappend members $key [top_pin_name [$inst findITerm CLK]]
    if {$kind eq "out" || ![dict exists $targets $key]} {
      dict set targets $key [expr {$kind eq "out" ? $::top_port_offset_ps : -$::top_port_offset_ps}]
    }
  }

  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set mean   [mean_clock_arrival clk $corner]
    set taps   [top_tree_taps $corner]
    set radius [expr {$::top_port_radius_um * [$block getDbUnitsPerMicron]}]
    set up     0
    set down   0
    dict for {key sink} $sinks {
      set sum 0.0
      foreach pin [dict get $members $key] {
        set sum [expr {$sum + [top_arrival $pin $corner]}]
      }
      set offset [expr {$sum / [llength [dict get $members $key]] - $mean}]
      set target [dict get $targets $key]
      set net    [$sink getNet]
      if {$offset > $target + $::top_port_window_ps} {
        set wanted [expr {[top_arrival $key $corner] - ($offset - $target)}]
        set moved  [top_tap_earlier [list $sink] $taps $wanted $radius $::top_port_window_ps \
                      $::top_port_delay_cell $::top_port_delay_ps clkport ::top_port_delays]
        if {$moved eq ""} {
          continue
        }
        incr up
      } elseif {$offset < $target - $::top_port_window_ps} {
        lassign [$sink getAvgXY] found x y
        $sink disconnect
        set count [expr {max(1, int(($target - $offset) / $::top_port_delay_ps))}]
        for {set index 0} {$index < $count} {incr index} {
          set buffer [top_clock_buffer clkport_[incr ::top_port_delays] $::top_port_delay_cell $x $y]
          set next   [top_clock_net clkport_net$::top_port_delays]
          [$buffer findITerm A] connect $net
          [$buffer findITerm Y] connect $next
          set net $next
        }
        $sink connect $net
        incr down
      }
    }
    utl::info FLW 969 "Port registers, round $round: [dict size $sinks] clock sinks, $up moved to earlier taps, $down delayed."
    if {$up + $down == 0} {
      break
    }
  }

  # Spread at each corner, for the log
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    set mean  [mean_clock_arrival clk $corner]
    set least ""
    set most  ""
    dict for {key pins} $members {
      foreach pin $pins {
        set offset [expr {[top_arrival $pin $corner] - $mean}]
        set least  [expr {$least eq "" ? $offset : min($least, $offset)}]
        set most   [expr {$most eq "" ? $offset : max($most, $offset)}]
      }
    }
    utl::info FLW 970 [format "Port registers at %s: %d, from %.1f to %.1f ps about the mean %.1f ps." \
      $corner [dict size $registers] $least $most $mean]
  }
}
set ::top_port_delays 0
