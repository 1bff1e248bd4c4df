# ============================================================================
# post_detail_place.tcl
# Scan output gates and setup repair on the legalized placement
# ============================================================================

source flow/scripts/scan_insert.tcl
scan_gate_outputs

# The margin keeps room for the clock tree, which moves the registers away
# from the ideal clock that the port budgets start from. Hold is left to the
# clock tree stage, where clock arrivals are known.
estimate_parasitics -placement
repair_timing_helper -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
detailed_placement
optimize_mirroring
utl::info FLW 910 "Placement violations after repair: [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_tns
global_connect
