# Top level routing settings

# Admit M8 at no capacity
# The global router closes the top signal layer over any block whose
# obstructions reach the layer below it, which takes M7 away over the
# partitions. With M8 in range but empty, M7 stays open there, and the
# stage checks that no guide reaches M8.
set_routing_layers -signal $min_routing_layer-M8 -clock M4-M8
set_global_routing_layer_adjustment M8 1.0

# Route the timing-critical nets first and by resistance
# Nets that cross the partitions have only M7 there, and when overflow was
# resolved they went round the partitions' ends on M2 and M3 (a net from
# port 0 to 29 registers took 790 ps of slew), and each incremental route
# after a hold round moved the worst setup slack by up to 80 ps.
set grt_options {-critical_nets_percentage 30 -resistance_aware}
