# ============================================================================
# core_size.tcl
# Core outline from the synthesized area and the utilization target
# ============================================================================
# One side of the core is fixed by the block (CORE_HEIGHT or CORE_WIDTH) and
# the other follows from the area of the cells and macros. Flops are counted
# at the area of their scan twins, which replace them after floorplan. The
# die leaves one row height around the core, so that the outer rows' rails
# lie inside it.

read_db $::env(SIZE_ODB)

set db     [ord::get_db]
set block  [ord::get_db_block]
set site   "NULL"
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

set target    [expr {$::env(CORE_UTIL_TARGET) / 100.0}]
set core_area [expr {($macro_area + $cell_area) / $target}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
if {[info exists ::env(CORE_HEIGHT)] && $::env(CORE_HEIGHT) ne ""} {
  set height [expr {ceil($::env(CORE_HEIGHT) / $row_height - 1e-6) * $row_height}]
  set width  [expr {round($core_area / $height / $site_width) * $site_width}]
} else {
  set width  [expr {ceil($::env(CORE_WIDTH) / $site_width - 1e-6) * $site_width}]
  set height [expr {round($core_area / $width / $row_height) * $row_height}]
}

set margin $row_height
set die    [format "0 0 %.3f %.3f" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set core   [format "%.3f %.3f %.3f %.3f" $margin $margin \
              [expr {$width + $margin}] [expr {$height + $margin}]]

set out [open $::env(SIZE_OUTPUT) w]
puts $out "DIE_AREA=\"$die\""
puts $out "CORE_AREA=\"$core\""
close $out

utl::info FLW 920 [format "Macros %.1f um2, cells with scan %.1f um2, core %.3f x %.3f um at %.1f%%." \
  $macro_area $cell_area $width $height [expr {100.0 * ($macro_area + $cell_area) / ($width * $height)}]]
