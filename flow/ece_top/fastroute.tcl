# ============================================================================
# fastroute.tcl
# Global routing layers and capacity of the top
# ============================================================================
#
# The platform keeps back a quarter of every layer's tracks. At the top, M2
# and M3 serve the strips' cell pins and keep that margin; M4 to M7 carry
# through routes over partitions and along the channels, where there are no
# pins to reach, and keep less. The layer range is the platform's: signals
# and clocks up to MAX_ROUTING_LAYER (M7), M8 and M9 for the supply only.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
