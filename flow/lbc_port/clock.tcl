# Port partition clock structure

# Fix the divider clock gate beside the clock pin
# clk_p2 starts here, so its tree and clk_core's share the pin's short stub.
place_fixed_cell u_divider.u_gate.u_cell [expr {$die_width / 2}] [expr {$die_height - $core_margin - 0.1}]

# Route clocks on M4 and up
set_routing_layers -clock M4-$max_routing_layer
