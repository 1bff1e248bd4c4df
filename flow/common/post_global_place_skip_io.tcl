# ============================================================================
# post_global_place_skip_io.tcl
# Scan chain stitching by flop location
# ============================================================================

source flow/scripts/scan_insert.tcl
scan_stitch
