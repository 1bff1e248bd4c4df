# ============================================================================
# post_floorplan.tcl
# Scan flop swap and first chains after floorplan initialization
# ============================================================================

source flow/scripts/scan_insert.tcl
scan_swap_flops
scan_stitch
