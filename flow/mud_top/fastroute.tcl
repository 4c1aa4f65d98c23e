# Global routing capacity of mud_top

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve less of Metal2, Metal3 and Metal5 than the lane does. The top's cells fill a fifth
# of its free area, so pin access takes fewer tracks, while the spine is the one way between
# the lanes and the elbow: at the lane's figures its horizontal tracks ran short by one or two
# in many places, with Metal5 three quarters free.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0.15
