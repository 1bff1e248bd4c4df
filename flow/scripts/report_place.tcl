# ============================================================================
# report_place.tcl
# Placed timing, cell and threshold-voltage summary
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set cells     0
set slvt      0
set flops     0
set area      0.0
set macro     0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro [expr {$macro + $size}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match SDFH* [$master getName]]} {
    incr flops
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

puts "Summary"
puts [format "  cells            %d" $cells]
puts [format "  scan flops       %d" $flops]
puts [format "  SLVT cells       %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
puts [format "  cell area        %.1f um2" $area]
puts [format "  macro area       %.1f um2" $macro]
puts [format "  core             %.3f x %.3f um" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts [format "  utilization      %.1f%%" [expr {100.0 * ($area + $macro) / $core_area}]]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
foreach corner {slow fast} {
  puts [format "  setup WNS %-5s  %.1f ps" $corner [worst_slack -corner $corner -max]]
  puts [format "  setup TNS %-5s  %.1f ps" $corner [total_negative_slack -corner $corner -max]]
  puts [format "  hold WNS %-5s   %.1f ps" $corner [worst_slack -corner $corner -min]]
}

puts "\nWorst setup paths, slow corner"
report_checks -corner slow -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
puts "\nWorst paths between registers and macros, slow corner"
report_checks -corner slow -path_delay max -from [all_registers -clock_pins] \
  -to [all_registers -data_pins] -group_path_count 3 -fields {fanout} -digits 1

puts "\nWorst hold path, fast corner"
report_checks -corner fast -path_delay min -fields {fanout} -digits 1
