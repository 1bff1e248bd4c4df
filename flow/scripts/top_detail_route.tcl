# ============================================================================
# top_detail_route.tcl
# Partitions' hand-off obstructions ahead of detailed routing
# ============================================================================
#
# The top's global route reads copies of the partitions' abstracts without
# their M6 obstruction (flow/scripts/write_views.tcl), and the top's own M6
# obstruction over each partition stands in for it (flow/ece_top/macros.tcl).
# Here each partition master takes back the obstructions of its hand-off
# abstract that the copy lacks, so that the detailed route and every later
# stage work on the views that are handed off.
#
# Reading the hand-off abstracts as a second library left two masters of
# each name in the database, and sign-off compared the copy, not the
# master in use, with the hand-off abstract (macros check, sign-off run 3,
# runs/ece_top/fifth_build.rst). The copy is therefore completed in place.

set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]
set added 0

foreach lef $::env(TOP_HANDOFF_LEFS) {
  set channel [open $lef]
  set text    [read $channel]
  close $channel
  if {![regexp {\nMACRO (\S+)} $text -> name]} {
    utl::error FLW 999 "No macro in $lef."
  }
  set master "NULL"
  foreach library [[ord::get_db] getLibs] {
    set found [$library findMaster $name]
    if {$found ne "NULL"} {
      set master $found
    }
  }
  if {$master eq "NULL"} {
    utl::error FLW 999 "No master $name for the hand-off abstract $lef."
  }

  # Layers that already carry an obstruction in the copy
  set present {}
  foreach box [$master getObstructions] {
    lappend present [[$box getTechLayer] getName]
  }

  set obstruction [string first "\n  OBS" $text]
  if {$obstruction < 0} {
    utl::error FLW 999 "No obstruction in $lef."
  }
  set count 0
  foreach {block layer rects} [regexp -all -inline {LAYER (\S+) ;\n((?:\s+RECT[^\n]*\n)+)} [string range $text $obstruction end]] {
    if {$layer in $present} {
      continue
    }
    foreach {line x1 y1 x2 y2} [regexp -all -inline {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $rects] {
      odb::dbBox_create $master [$tech findLayer $layer] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 999 "$name already has every obstruction of $lef."
  }
  incr added $count
}
utl::info FLW 999 "Added $added hand-off obstructions to the partition masters."
