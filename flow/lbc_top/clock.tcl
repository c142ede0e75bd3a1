# Top level clock structure

# Fix the divider clock gates at the centre of the core band
# The H-tree spreads clk_core from there, so clk_t2 and clk_t4 start at
# the same point as the branches that feed the partitions.
set macro_top 0
foreach name $macro_order {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set macro_top [expr {max($macro_top, [$box yMax] / 1000.0)}]
}
set gate_x [expr {$die_width / 2}]
foreach divider {u_divider_t2 u_divider_t4} {
  set gate_x [place_fixed_cell $divider.u_gate.u_cell $gate_x [expr {$macro_top + $macro_halo + 0.4}]]
}

# Route clocks on M4 and up
set_routing_layers -clock M4-$max_routing_layer
