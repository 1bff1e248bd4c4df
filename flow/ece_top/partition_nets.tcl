# ============================================================================
# partition_nets.tcl
# Delta pin drivers and nets across a partition kept free of repeaters
# ============================================================================
#
# Sourced after global placement, ahead of the repair that buffers long
# nets. Global placement keeps none of its own repeaters
# (GPL_KEEP_OVERFLOW), so these nets are still whole here. Over a partition
# the top has no rows, so a repeater that repair sets on a bus crossing a
# partition is legalized into the nearest strip. With the delta and flush
# buses repeated, 402 delta bus nets ran down the west strip to repeaters
# there and back over u_slice1, and global routing overflowed by 26,565
# (runs/ece_top/route.rst). Such a net runs straight on M7 instead, which
# covers the 200 um over a slice in about 40 ps. Every net of at most four
# pins, one of them on a partition, whose pins lie across a partition in y
# is therefore marked dont_touch. The placement estimate gives these nets
# the average layer's resistance, which is pessimistic for M7.

set ::partition_net_margin_um 5.0
set ::partition_net_pins      4

# ----------------------------------------------------------------------------
# Drivers at the XOR partition's delta pins
# ----------------------------------------------------------------------------
# The partition's delta outputs are built for its own 5 fF output load, and
# the 200 um run down to the delta stages reached 0.32 to 0.76 ns of slew at
# 689 stage inputs in sign-off run 3 (runs/ece_top/fifth_build.rst). Each
# delta pin therefore drives one strong buffer set just outside the
# partition's edge, which then drives the run on M7.
set ::partition_drive_buses  {u_xor/delta1 u_xor/delta2 u_xor/delta3}
set ::partition_drive_master BUFx6f_ASAP7_75t_R
set ::partition_drive_gap_um 1.0

proc partition_drive_insert {} {
  set block  [ord::get_db_block]
  set dbu    [$block getDefUnits]
  set gap    [expr {round($::partition_drive_gap_um * $dbu)}]
  set master [[ord::get_db] findMaster $::partition_drive_master]
  if {$master eq "NULL"} {
    utl::error FLW 986 "No master $::partition_drive_master."
  }

  set inserted 0
  foreach bus $::partition_drive_buses {
    lassign [split $bus /] name pin
    set partition [$block findInst $name]
    if {$partition eq "NULL"} {
      utl::error FLW 986 "No partition instance $name."
    }
    set box [$partition getBBox]
    set count 0
    foreach iterm [$partition getITerms] {
      if {![string match "$pin\\\[*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]

      # Just outside the partition edge nearest the pin
      lassign [$iterm getAvgXY] found x y
      set edges [list \
        [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap}] $y] \
        [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y] \
        [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap}]] \
        [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]]]
      set best ""
      foreach {distance place} $edges {
        if {$best eq "" || $distance < $best} {
          set best  $distance
          set where $place
        }
      }

      set index  [expr {$inserted + $count}]
      set buffer [odb::dbInst_create $block $master "partition_drive_$index"]
      set stub   [odb::dbNet_create $block "partition_drive_${index}_net"]
      $iterm disconnect
      $iterm connect $stub
      [$buffer findITerm A] connect $stub
      [$buffer findITerm Y] connect $net
      $buffer setLocation {*}$where
      $buffer setPlacementStatus PLACED
      $net setDoNotTouch 1
      incr count
    }
    if {$count == 0} {
      utl::error FLW 987 "No connected pin of $bus."
    }
    incr inserted $count
  }
  global_connect
  utl::info FLW 988 "Gave $inserted partition delta pins a driver at the partition edge."
}

proc partition_nets_mark {} {
  set block  [ord::get_db_block]
  set margin [expr {round($::partition_net_margin_um * [$block getDefUnits])}]

  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partitions [$inst getBBox]
    }
  }
  if {![llength $partitions]} {
    utl::error FLW 983 "No partition instance in the block."
  }

  set marked 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]
        || [llength [$net getITerms]] > $::partition_net_pins} {
      continue
    }
    set on_partition 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set on_partition 1
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend xs $x
      lappend ys $y
    }
    if {!$on_partition || [llength $xs] < 2} {
      continue
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]

    # Pins within a partition's width and across its height
    foreach box $partitions {
      set overlap_x [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
      set overlap_y [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
      if {$overlap_x >= 0 && $overlap_y > $margin} {
        $net setDoNotTouch 1
        incr marked
        break
      }
    }
  }
  if {$marked == 0} {
    utl::error FLW 984 "No net spans a partition; the bus placement has changed."
  }
  utl::info FLW 985 "Marked $marked nets across a partition dont_touch."
}

partition_drive_insert
partition_nets_mark
