# ============================================================================
# scan_insert.tcl
# Scan flop swap and placement-ordered chain stitching
# ============================================================================
# SDFHx<n> is the scan twin of DFFHQNx<n>: same drive and QN output, with SE
# and SI added. It has no asynchronous reset, which the RTL never uses.
# odb cannot swap masters whose pin lists differ, so each flop is rebuilt
# under its own name with its connections carried over.

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 901 "Scan port $name not found."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------
proc scan_swap_flops {} {
  set db      [ord::get_db]
  set block   [ord::get_db_block]
  set scan_en [scan_port_net $block scan_en]
  set swapped 0

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || ![regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
      continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
      utl::error FLW 902 "Flop [$inst getName] ($master) has no scan twin."
    }

    set twin        [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name        [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }

    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_en
    incr swapped
  }
  utl::info FLW 903 "Swapped $swapped flops to scan flops."
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Flops are split into one vertical stripe per chain by x. Each chain runs up
# the left half of its stripe and down the right half, row band by row band,
# so that both of its ends lie at the port edge (south).
proc scan_serpentine {flops band descending} {
  set rows [dict create]
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend rows [expr {int($y / $band)}] $flop
  }
  set order {}
  set keys [lsort -integer [dict keys $rows]]
  if {$descending} {
    set keys [lreverse $keys]
  }
  set leftward 0
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $rows $key]]
    if {$leftward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set leftward [expr {!$leftward}]
  }
  return $order
}

proc scan_chain_order {count band} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  if {[llength $flops] < $count} {
    utl::error FLW 904 "Only [llength $flops] scan flops for $count chains."
  }

  set flops  [lsort -real -index 1 $flops]
  set total  [llength $flops]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set first  [expr {$k * $total / $count}]
    set last   [expr {($k + 1) * $total / $count - 1}]
    set stripe [lrange $flops $first $last]
    set half   [expr {[llength $stripe] / 2}]
    set up     [scan_serpentine [lrange $stripe 0 [expr {$half - 1}]] $band 0]
    set down   [scan_serpentine [lrange $stripe $half end] $band 1]
    set chain {}
    foreach flop [concat $up $down] {
      lappend chain [lindex $flop 0]
    }
    lappend chains $chain
  }
  return $chains
}

# A chain never ends on a synchronizer's first stage: such a flop moves one
# place inward.
proc scan_keep_off_ends {chain pattern} {
  set length [llength $chain]
  foreach {end inward} [list 0 1 [expr {$length - 1}] [expr {$length - 2}]] {
    if {[string match $pattern [[lindex $chain $end] getName]]} {
      set held [lindex $chain $end]
      lset chain $end [lindex $chain $inward]
      lset chain $inward $held
    }
  }
  foreach end [list 0 [expr {$length - 1}]] {
    if {[string match $pattern [[lindex $chain $end] getName]]} {
      utl::error FLW 905 "Chain end [[lindex $chain $end] getName] is a synchronizer stage."
    }
  }
  return $chain
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net   [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties each scan output low. The tie cell goes, and a buffer from
# the chain's last flop drives the port. A later stitch reuses the buffer.
proc scan_drive_port {block index net} {
  set port_net [scan_port_net $block "scan_out\[$index\]"]
  set buffer   [$block findInst "scan_out_buffer_$index"]
  if {$buffer eq "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$tie getITerms] {
          if {[$other getNet] ne "NULL" && ![$other isSpecial]} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $tie
        }
      }
    }
    set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_$index"]
    [$buffer findITerm Y] connect $port_net
  }
  [$buffer findITerm A] connect $net
  return $buffer
}

# Stitching after placement replaces the chains of the floorplan stage, so
# every scan input is freed first.
proc scan_stitch {} {
  set block   [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      [$inst findITerm SI] disconnect
    }
  }

  set count   $::env(SCAN_CHAINS)
  set band    [expr {[ord::microns_to_dbu 5.0]}]
  set pattern $::env(SCAN_END_EXCLUDE)
  set chains  [scan_chain_order $count $band]
  set report  [open $::env(REPORTS_DIR)/scan_chains.rpt w]
  set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]

  for {set k 0} {$k < $count} {incr k} {
    set chain [scan_keep_off_ends [lindex $chains $k] $pattern]
    set previous [scan_port_net $block "scan_in\[$k\]"]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [scan_output_net $inst]
      puts $listing "$k [$inst getName]"
    }
    set buffer [scan_drive_port $block $k $previous]
    set last   [lindex $chain end]
    if {[$last isPlaced]} {
      lassign [$last getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    puts $report [format "chain %d  length %4d  first %s  last %s" $k [llength $chain] \
                    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  }

  set lengths {}
  foreach chain $chains {
    lappend lengths [llength $chain]
  }
  set spread [expr {100.0 * ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) \
                    / [tcl::mathfunc::max {*}$lengths]}]
  puts $report [format "balance  %.1f%%" $spread]
  close $report
  close $listing
  utl::info FLW 907 "Stitched $count chains, lengths $lengths."
}

# ----------------------------------------------------------------------------
# Scan output gating
# ----------------------------------------------------------------------------
# The last flop of a chain has no reset, so its scan output would be unknown
# in functional mode after reset. Each chain ends through an AND2 with
# scan_en ahead of the scan_out port's buffer, which holds the port low
# whenever shift is off. The gate sits after port buffering, with its enable
# input on the scan_en port net itself, and that net is kept from repair so
# that the gate stays on it.
proc scan_gate_outputs {} {
  set block   [ord::get_db_block]
  set scan_en [scan_port_net $block scan_en]
  set master  [[ord::get_db] findMaster $::env(SCAN_OUT_GATE)]

  for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
    if {[$block findInst "scan_out_gate_$k"] ne "NULL"} {
      continue
    }
    set bterm  [$block findBTerm "scan_out\[$k\]"]
    set driver "NULL"
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      utl::error FLW 906 "scan_out\[$k\] has no port buffer."
    }

    set input     [$driver findITerm A]
    set chain_net [$input getNet]
    set gated     [odb::dbNet_create $block "scan_out_gated_$k"]
    $input disconnect
    $input connect $gated

    set gate [odb::dbInst_create $block $master "scan_out_gate_$k"]
    [$gate findITerm A] connect $chain_net
    [$gate findITerm B] connect $scan_en
    [$gate findITerm Y] connect $gated

    lassign [$driver getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  }

  $scan_en setDoNotTouch 1
  utl::info FLW 908 "Gated $::env(SCAN_CHAINS) scan outputs with scan_en."
}


# ----------------------------------------------------------------------------
# Scan enable buffer
# ----------------------------------------------------------------------------
# Port buffering skips scan_en, which is under case analysis, and its port
# net is kept from repair for the output gates. Every other load moves to a
# buffer of its own, whose net repair can then build into a tree.
proc scan_buffer_enable {} {
  set block   [ord::get_db_block]
  set scan_en [scan_port_net $block scan_en]
  if {[$block findInst scan_enable_buffer] ne "NULL"} {
    return
  }

  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  set buffer [odb::dbInst_create $block $master scan_enable_buffer]
  set net    [odb::dbNet_create $block scan_enable]
  set moved  0
  $scan_en setDoNotTouch 0
  foreach iterm [$scan_en getITerms] {
    if {[$iterm isInputSignal] && ![string match scan_out_gate_* [[$iterm getInst] getName]]} {
      $iterm disconnect
      $iterm connect $net
      incr moved
    }
  }
  [$buffer findITerm A] connect $scan_en
  [$buffer findITerm Y] connect $net
  $scan_en setDoNotTouch 1

  set box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}] \
    [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 909 "Moved $moved scan enable loads behind scan_enable_buffer."
}
