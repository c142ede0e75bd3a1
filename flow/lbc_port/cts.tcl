# Port partition clock tree

# Drop clk_p2 while the tree is built
# Defined at the divider's gate, it hides the gated registers from clk_core,
# and the tree builder then clocked them up to 230 ps after the clk_core
# registers. The stage reads the constraints again afterwards.
delete_generated_clock [get_clocks clk_p2]

# Size up the divider's clock gate
# The gate drives the whole clk_p2 tree, and the wrapper's ICGx1 adds about
# 75 ps of insertion at the slow corner.
set divider_gate [[ord::get_db_block] findInst u_divider.u_gate.u_cell]
$divider_gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]

# Build one tree from the clock pin
# The gate sits beside the pin, so the clk_core band registers and the
# clk_p2 registers are balanced from the same root.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60
