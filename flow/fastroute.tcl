# ==============================================================================
# fastroute.tcl
# Global routing layers and capacity adjustments
# ==============================================================================

set_routing_layers -signal Metal2-Metal5

# Crowding Metal2 slows detailed routing, so its capacity is cut the most.
# Metal3 keeps 0.40: at 0.50 the west mouth of channel S's east half, where
# the queue and port buses turn into the vertical channel, overflowed by 9.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
