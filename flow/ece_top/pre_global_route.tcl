# ============================================================================
# pre_global_route.tcl
# Top's hook ahead of global routing
# ============================================================================

# Enable repair may set buffers over partitions: they reach a row first.
source $::env(TOP_FLOW_DIR)/rows.tcl
source flow/common/pre_global_route.tcl
