# Gilgit-LBC shared electrical constraints

# OCV derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 2.0 [all_outputs]

# Clock port drive
# A hardened block's timing view is written without it, because the
# model would add the driver's delay to every arc.
if {![info exists ::lbc_timing_view] || !$::lbc_timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk_core]
}

# Clocks propagated once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
