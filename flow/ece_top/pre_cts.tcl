# ============================================================================
# pre_cts.tcl
# Top clock before the tree: gate copies, partition pins off, strip roots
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

# ----------------------------------------------------------------------------
# Strip roots
# ----------------------------------------------------------------------------
# One tree for each strip, below a root at its sinks' centroid. The tree
# builder is given the roots' nets and pclk's (TOP_CTS_ARGS); the roots'
# lines from the clock pin follow the tree (top_post_cts.tcl).
top_strip_roots
detailed_placement
