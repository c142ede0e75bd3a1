# Top level clock structure

# Fix the divider clock gates beside their registers
# clk_t2 clocks the configuration bridge beside the north pins, so its gate
# sits in the north band, below the clock pin. Most of clk_t4's registers lie
# in the core band, so its gate sits at the band's centre above the SRAM row.
set macro_top 0
foreach name $macro_order {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set macro_top [expr {max($macro_top, [$box yMax] / 1000.0)}]
}
set north_middle [expr {([[[[ord::get_db_block] findInst u_port0] getBBox] yMax] / 1000.0 + $die_height - $core_margin) / 2}]
place_fixed_cell u_divider_t2.u_gate.u_cell [expr {$die_width / 2}] $north_middle
place_fixed_cell u_divider_t4.u_gate.u_cell [expr {$die_width / 2}] [expr {$macro_top + $macro_halo + 0.4}]

# Route clocks on M4 and up
set_routing_layers -clock M4-$max_routing_layer
