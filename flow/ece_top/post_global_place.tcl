# ============================================================================
# post_global_place.tcl
# Port registers released, reset branches and top chains stitched
# ============================================================================

# Legalization may move the port registers onto free sites from here on.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 924 "Released $released port registers for legalization."

source $::env(TOP_FLOW_DIR)/reset_branches.tcl
source $::env(TOP_FLOW_DIR)/partition_nets.tcl

source $::env(TOP_FLOW_DIR)/scan.tcl
top_scan_stitch
