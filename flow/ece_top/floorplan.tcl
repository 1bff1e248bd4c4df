# ============================================================================
# floorplan.tcl
# Die and core of the top from the L outline
# ============================================================================

source $::env(TOP_FLOW_DIR)/outline.tcl

set die_w  [dict get $::outline die_w]
set die_h  [dict get $::outline die_h]
set margin [dict get $::outline core_margin]

# The die is the bounding box. The controller's quarter is cut out of it
# by blockages once the partitions are placed.
set ::env(DIE_AREA)  [list 0 0 $die_w $die_h]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_w - $margin}] [expr {$die_h - $margin}]]

puts [format "Outline: bounding box %.3f x %.3f um, notch corner at %.3f %.3f um" \
  $die_w $die_h [dict get $::outline half_w] [dict get $::outline half_h]]
