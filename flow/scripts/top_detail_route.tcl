# ============================================================================
# top_detail_route.tcl
# Partitions' hand-off abstracts ahead of detailed routing
# ============================================================================
#
# The top's global route reads copies of the partitions' abstracts without
# their M6 obstruction (flow/scripts/write_views.tcl), and the top's own M6
# obstruction over each partition stands in for it (flow/ece_top/macros.tcl).
# The partitions take their hand-off abstracts here, so that the detailed
# route and every later stage work on the views that are handed off.

foreach lef $::env(TOP_HANDOFF_LEFS) {
  read_lef $lef
}

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set library [[ord::get_db] findLib [$master getName]]
  if {$library eq "NULL"} {
    utl::error FLW 999 "No hand-off abstract of [$master getName] in $::env(TOP_HANDOFF_LEFS)."
  }
  set handoff [$library findMaster [$master getName]]
  if {$handoff eq "NULL" || ![$inst swapMaster $handoff]} {
    utl::error FLW 999 "[$inst getName] did not take the hand-off abstract of [$master getName]."
  }
  incr swapped
}
utl::info FLW 999 "$swapped partition instances take their hand-off abstracts."
