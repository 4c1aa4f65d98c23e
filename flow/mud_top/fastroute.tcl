# Global routing capacity of mud_top

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve less of Metal2, Metal3 and Metal5 than the lane does. The top's cells fill half of
# its free area, so pin access takes fewer tracks, while the spine is the one way between the
# lanes and the elbow and every port wire turns down the corridor at its west end: at the
# lane's figures its tracks ran short by one or two in many places, and detailed routing of
# the top ends clean within a few passes at these.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0.15
