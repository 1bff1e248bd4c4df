# ============================================================================
# post_floorplan.tcl
# Scan flop swap and first chains of the top
# ============================================================================

# These chains keep every scan input driven from the floorplan on. They are
# taken off before global placement and stitched again in placement order.
source $::env(TOP_FLOW_DIR)/scan.tcl
scan_swap_flops
top_scan_stitch
