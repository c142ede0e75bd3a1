# Top level routing settings

# Admit M8 at no capacity
# The global router closes the top signal layer over any block whose
# obstructions reach the layer below it, which takes M7 away over the
# partitions. With M8 in range but empty, M7 stays open there, and the
# stage checks that no guide reaches M8.
set_routing_layers -signal $min_routing_layer-M8 -clock M4-M8
set_global_routing_layer_adjustment M8 1.0
