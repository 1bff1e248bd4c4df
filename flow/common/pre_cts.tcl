# ============================================================================
# pre_cts.tcl
# Clock wire model and SRAM clock pins before the tree
# ============================================================================

# The tree is routed on M5 and above, whose resistance is well under the
# platform's clock wire figure.
set_wire_rc -clock -layer M5

source flow/scripts/sram_clock.tcl
sram_clock_detach
