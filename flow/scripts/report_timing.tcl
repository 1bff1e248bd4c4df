# ============================================================================
# report_timing.tcl
# Timing, hold buffer and SRAM clock summary after the tree
# ============================================================================
# Run in the flow's environment with REPORT_ODB, REPORT_SDC and
# REPORT_PARASITICS (placement, global_routing or extracted). Extracted
# parasitics are read from one SPEF a corner, REPORT_SPEF_<corner>.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)

switch $::env(REPORT_PARASITICS) {
  placement      { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extracted {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(REPORT_SPEF_$corner)
    }
  }
}

# The budgets are taken again once the parasitics are in.
read_sdc $::env(REPORT_SDC)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set cells 0
set slvt  0
set holds 0
set clock 0
set area  0.0
set macro 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro [expr {$macro + $size}]
    continue
  }
  if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] ||
      [string match DECAP* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]]} {
    incr holds
  }
  if {[regexp {^(clkbuf|clkload|delaybuf|.*_clock_buffer)} [$inst getName]]} {
    incr clock
  }
}
set core      [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

puts "Summary"
puts [format "  cells            %d" $cells]
puts [format "  hold buffers     %d" $holds]
puts [format "  clock buffers    %d" $clock]
puts [format "  SLVT cells       %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
puts [format "  cell area        %.1f um2" $area]
puts [format "  macro area       %.1f um2" $macro]
puts [format "  utilization      %.1f%%" [expr {100.0 * ($area + $macro) / $core_area}]]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
foreach corner $::env(CORNERS) {
  puts [format "  setup WNS %-5s  %.1f ps" $corner [worst_slack -corner $corner -max]]
  puts [format "  setup TNS %-5s  %.1f ps" $corner [total_negative_slack -corner $corner -max]]
  puts [format "  hold WNS %-5s   %.1f ps" $corner [worst_slack -corner $corner -min]]
  puts [format "  hold TNS %-5s   %.1f ps" $corner [total_negative_slack -corner $corner -min]]
}

source flow/scripts/sram_clock.tcl
sram_clock_report

puts "\nClock skew"
report_clock_skew

puts "\nWorst setup paths, slow corner"
report_checks -corner slow -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1

puts "\nWorst hold paths, fast corner"
report_checks -corner fast -path_delay min -group_path_count 3 -fields {fanout slew} -digits 1

puts "\nSlew, capacitance and fanout"
puts [format "  slew violations         %d" [sta::max_slew_violation_count]]
puts [format "  capacitance violations  %d" [sta::max_capacitance_violation_count]]
