# ============================================================================
# back_end.mk
# Clock tree, routing and finishing settings shared by every block
# ============================================================================
# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Timing repair waits for POST_CTS_TCL, which reads the constraints again so
# that the port budgets follow the built tree. The flow drops SDC_FILE after
# synthesis, so the hooks read it under a name of their own.
export PRE_CTS_TCL            = flow/common/pre_cts.tcl
export POST_CTS_TCL           = flow/common/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BLOCK_SDC              = $(SDC_FILE)

# Macros are clocked this many ps before the registers' mean arrival.
export SRAM_CLOCK_EARLY       = 30
export SRAM_CLOCK_BUFFER      = BUFx4_ASAP7_75t_L
export SRAM_CLOCK_LEAD        = 60

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export SKIP_REPORT_METRICS    = 1

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
# The platform ships no layout for the fakeram macros.
export GDS_ALLOW_EMPTY        = fakeram.*
