# ============================================================================
# pre_global_route.tcl
# Scan enable buffer tree ahead of global routing
# ============================================================================

# Repair leaves a net under case analysis alone, so the scan enable tree is
# built with scan_en free. In the clock tree session the repair saw none of
# the new enable net's loads, so it runs here on the database as read.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
utl::info FLW 913 "Slew violations with scan_en free: [sta::max_slew_violation_count]."
repair_design_helper
utl::info FLW 914 "Slew violations after repair: [sta::max_slew_violation_count]."
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
global_connect
