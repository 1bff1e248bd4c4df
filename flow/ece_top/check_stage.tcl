# ============================================================================
# check_stage.tcl
# Constraint, macro, supply and scan checks on a top stage
# ============================================================================
# The shared stage checks, with the top's chains passing through lockup
# latches between the clocks.
# Run in the flow's environment with CHECK_STAGE (synth, floorplan, place or
# a later stage), CHECK_ODB and CHECK_SDC. Every finding is listed and the
# run exits with 1.
# CHECK_STAGE names checks only that the names in a test mode's SDC match,
# since OpenSTA leaves the registers behind a clock gate held open untimed.

set ::findings {}

proc finding {message} {
  lappend ::findings $message
  puts "CHECK FAIL: $message"
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

set stage $::env(CHECK_STAGE)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A name in the SDC that matches nothing is an error: each query is wrapped
# so that an empty result without -quiet is recorded.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::unchecked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::unchecked_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      finding "SDC query 'QUERY $args' matches nothing"
    }
    return $found
  }]
}

if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  finding "SDC $::env(CHECK_SDC) does not read: $message"
}

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  rename ::unchecked_$query ::$query
}

if {[llength [all_clocks]] == 0} {
  finding "SDC defines no clock"
}

if {$stage eq "names"} {
  if {[llength $::findings] > 0} {
    puts "CHECKS FAILED: [llength $::findings] findings in $::env(CHECK_SDC)"
    exit 1
  }
  puts "CHECKS PASSED for the names in $::env(CHECK_SDC)"
  exit 0
}

# Unconstrained endpoints, unclocked registers and loops
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops \
    -generated_clocks -multiple_clock
}
puts $setup_report
foreach line [split $setup_report "\n"] {
  if {[regexp {^Warning: (.*)} $line -> message]} {
    finding $message
  }
}

# ----------------------------------------------------------------------------
# Scan and clock gating
# ----------------------------------------------------------------------------
# Every clock gate's test enable is driven from scan_en. Synthesis connects
# it directly, and later stages buffer the net. From the tree stage on, the
# scan enable crosses the whole outline as a tree with repeated branches, so
# up to 16 buffers may stand between a gate and the port.
proc driving_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB[0-9]xp)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    if {[driving_port [$inst findITerm SE]] ne "scan_en"} {
      finding "Clock gate [$inst getName] has its test enable off scan_en"
    }
  }
  if {$stage ne "synth" && [regexp {^(DFF|DHL|DLL|ASYNC)} $master] &&
      ![string match scan_lockup_* [$inst getName]]} {
    finding "Flop [$inst getName] ($master) is not a scan flop"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
if {$stage ne "synth"} {
  set core   [$block getCoreArea]
  set grid   [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      finding "Macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      finding "Macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      finding "Macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      finding "Macro $name is rotated ([$inst getOrient]), so its pins leave M4"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        finding "Macros [$first getName] and [$second getName] overlap"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
if {$stage ne "synth"} {
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        finding "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  foreach net_name {VDD VSS} {
    if {[$block findNet $net_name] eq "NULL"} {
      finding "Supply net $net_name is missing"
    }
  }
}

# The grid's reach to every cell can be traced once all cells are placed.
if {$stage ni {synth floorplan}} {
  foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
      finding "Supply net $net_name: $message"
    }
  }
}

# ----------------------------------------------------------------------------
# Placement and scan chains
# ----------------------------------------------------------------------------
if {$stage ni {synth floorplan}} {
  if {[catch {check_placement -verbose} message]} {
    finding "Placement is not legal: $message"
  }
}

if {$stage ne "synth"} {
  # Each chain runs from scan_in[k] through SI and QN pins to scan_out[k],
  # through any buffers that repair put on the way, its lockup latches, and
  # the AND2 that gates its scan output with scan_en.
  proc scan_enabled {inst iterm} {
    foreach other [$inst getITerms] {
      if {$other eq $iterm || ![$other isInputSignal] || [$other getNet] eq "NULL"} {
        continue
      }
      foreach bterm [[$other getNet] getBTerms] {
        if {[$bterm getName] eq "scan_en"} {
          return 1
        }
      }
    }
    return 0
  }

  proc chain_successors {net} {
    set pins  {}
    set ports {}
    set nets  [list $net]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach bterm [$net getBTerms] {
        lappend ports [$bterm getName]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend pins $iterm
        } elseif {[regexp {^(BUF|HB[0-9]xp)} $master]} {
          lappend nets [[$inst findITerm Y] getNet]
        } elseif {[string match AND2* $master] && [scan_enabled $inst $iterm]} {
          lappend nets [[$inst findITerm Y] getNet]
        } elseif {[string match scan_lockup_* [$inst getName]]} {
          lappend nets [[$inst findITerm Q] getNet]
        }
      }
    }
    return [list $pins $ports]
  }

  set lengths {}
  for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
    set net    [[$block findBTerm "scan_in\[$k\]"] getNet]
    set length 0
    while {1} {
      lassign [chain_successors $net] pins ports
      if {"scan_out\[$k\]" in $ports && [llength $pins] == 0} {
        break
      }
      if {[llength $pins] != 1 || $length > [llength [$block getInsts]]} {
        finding "Chain $k does not continue after $length flops"
        break
      }
      set net [[[lindex $pins 0] getInst] findITerm QN]
      set net [$net getNet]
      incr length
    }
    lappend lengths $length

    # From placement on, a chain's scan output is held low outside shift by
    # an AND2 behind the port's buffers.
    if {$stage ni {synth floorplan}} {
      set gated 0
      set net   [[$block findBTerm "scan_out\[$k\]"] getNet]
      for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver $iterm
          }
        }
        set net "NULL"
        if {$driver eq "NULL"} {
          break
        }
        set inst [$driver getInst]
        if {[string match AND2* [[$inst getMaster] getName]]} {
          set gated [scan_enabled $inst $driver]
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
          set net [[$inst findITerm A] getNet]
        }
      }
      if {!$gated} {
        finding "scan_out\[$k\] is not gated by scan_en"
      }
    }
  }
  set longest  [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  puts "Scan chain lengths: $lengths"
  if {$longest == 0 || $longest - $shortest > 0.1 * $longest} {
    finding "Scan chains are unbalanced: $lengths"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $::findings] > 0} {
  puts "CHECKS FAILED: [llength $::findings] findings after $stage"
  exit 1
}
puts "CHECKS PASSED after $stage"
