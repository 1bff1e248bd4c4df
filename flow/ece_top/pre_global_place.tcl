# ============================================================================
# pre_global_place.tcl
# Chains taken off and port registers held beside their pins
# ============================================================================

# No chain net pulls the placer. The chains return after global placement.
source $::env(TOP_FLOW_DIR)/scan.tcl
top_scan_unstitch

source $::env(TOP_FLOW_DIR)/port_registers.tcl
source $::env(TOP_FLOW_DIR)/bus_stages.tcl
