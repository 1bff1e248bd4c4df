# ============================================================================
# write_views.tcl
# Abstract LEF and one corner's timing model of a block
# ============================================================================
# Run once for each corner, with VIEWS_CORNER, VIEWS_ODB, VIEWS_SDC,
# VIEWS_SPEF and VIEWS_DIR. Only that corner's Liberty is loaded, so the
# model holds that corner's clock-to-output times alone.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# The flow's read_liberty.tcl unsets a variable named corner, so the corner
# is kept under another name.
set view_corner $::env(VIEWS_CORNER)
set ::env(CORNERS) $view_corner

# The flow times only slow and fast, so the typical list is made here.
if {$view_corner eq "typical"} {
  set ::env(TYPICAL_LIB_FILES) [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(VIEWS_ODB)
# Views of a placed block, for the top's synthesis and early checks, have no
# parasitics yet.
if {$::env(VIEWS_SPEF) ne ""} {
  read_spef -corner $view_corner $::env(VIEWS_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# The model carries the tree's own latency, not a source latency.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set design [[ord::get_db_block] getName]
write_timing_model -scene $view_corner -library_name ${design}_$view_corner $::env(VIEWS_DIR)/${design}_$view_corner.lib

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$design.lef

  # The top's global router takes an obstruction on the block's top layer
  # as blocking the layer above as well, so with this abstract it routes
  # nothing over a partition on M7. The top's own flow therefore reads a
  # copy without the top layer's obstruction, and blocks that layer over
  # each partition itself. The abstract above is the hand-off view.
  set top_layer $::env(MAX_ROUTING_LAYER)
  set channel   [open $::env(VIEWS_DIR)/$design.lef]
  set text      [read $channel]
  close $channel
  set obstruction [string first "  OBS" $text]
  set tail        [string range $text $obstruction end]
  if {$obstruction < 0 || ![regsub "\n    LAYER $top_layer ;\n(     RECT\[^\n\]*\n)+" $tail "\n" tail]} {
    error "write_views: no $top_layer obstruction in the abstract of $design"
  }
  set channel [open $::env(VIEWS_DIR)/${design}_route.lef w]
  puts -nonewline $channel "[string range $text 0 [expr {$obstruction - 1}]]$tail"
  close $channel
}
