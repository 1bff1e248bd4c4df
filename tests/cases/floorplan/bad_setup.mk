# ============================================================================
# bad_setup.mk
# Top settings that route signals on M8
# ============================================================================

export MAX_ROUTING_LAYER = M8
export TOP_CHANNEL_UM    = 12
