# Top level clock tree

# Drop the divided clocks while the tree is built
# Defined at the dividers' gates and at the partitions' clock pins, they
# hide those sinks from clk_core, and the tree builder then leaves them
# unbalanced. The stage reads the constraints again afterwards.
foreach clock [get_clocks {clk_t2 clk_t4 clk_p2_*}] {
  delete_generated_clock $clock
}

# Size up the dividers' clock gates and fix them again side by side
# A gate left free is moved, and may be cloned, by the tree builder, and
# the registers behind a copy lose their divided clock.
source $flow_dir/lib/pins.tcl
lassign [[[ord::get_db_block] findInst u_divider_t2.u_gate.u_cell] getLocation] gate_x gate_y
set gate_x [expr {$gate_x / 1000.0}]
set gate_y [expr {$gate_y / 1000.0 + 0.1}]
foreach divider {u_divider_t2 u_divider_t4} {
  set gate [[ord::get_db_block] findInst $divider.u_gate.u_cell]
  $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  $gate setPlacementStatus UNPLACED
}
foreach divider {u_divider_t2 u_divider_t4} {
  set gate_x [place_fixed_cell $divider.u_gate.u_cell $gate_x $gate_y]
}

# Build one tree from the clock pin
# Each partition's clock pin is a sink whose insertion delay comes from
# the partition's timing view.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60
