# ============================================================================
# pre_cts.tcl
# Top clock before the tree: gate copies, partition pins off
# ============================================================================

set_wire_rc -clock -layer M5
source $::env(TOP_FLOW_DIR)/rows.tcl
source $::env(TOP_FLOW_DIR)/clock.tcl

# ----------------------------------------------------------------------------
# Partitions and gates
# ----------------------------------------------------------------------------
# The partitions' pins come back on lines of their own once the tree is
# built (top_post_cts.tcl). The gate copies drive their registers directly,
# so the tree builder leaves their nets alone and counts them with no
# insertion delay.
top_partition_detach
set gated_nets [top_gate_copies]
detailed_placement
set_cts_config -skip_nets $gated_nets
