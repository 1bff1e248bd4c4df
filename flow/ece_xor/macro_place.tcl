# ============================================================================
# macro_place.tcl
# XOR partition schedule macro
# ============================================================================
# The schedule macro sits in the northeast corner with its pins facing west,
# so that its read data enters the bit-matrix logic near the middle of the
# core, away from the input (west) and output (south) edges. Its origin is
# on the M4 track pitch so that its M4 pins land on tracks.

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set pitch  [[[[ord::get_db] getTech] findLayer M4] getPitch]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 1 || ![string match u_mem_sched.* [[lindex $macros 0] getName]]} {
  utl::error FLW 932 "Expected the schedule macro alone, found [llength $macros] macros."
}

set inst   [lindex $macros 0]
set master [$inst getMaster]
set x      [expr {[$core xMax] - [$master getWidth]}]
set y      [expr {[$core yMax] - [$master getHeight]}]
set y      [expr {$y - $y % $pitch}]

$inst setOrient R0
$inst setLocation $x $y
$inst setPlacementStatus FIRM
