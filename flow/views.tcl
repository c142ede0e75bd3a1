# Hardened block views

set block $::env(BLOCK)
set out $::env(OUT)
set corner $::env(CORNER)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/$block/setup.tcl
set_thread_count $::env(THREADS)

# Views of the placed level go beside it, those of a later stage into a
# folder named after the stage. Once the tree is built, its latency
# becomes the clock pin's insertion delay in the model.
set source [expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : "3_place"}]
set views_dir [expr {$source eq "3_place" ? $out : "$out/$source"}]
file mkdir $views_dir

# Read the level without the clock port's driver
# Only the corner of this view is loaded, because with several loaded
# every model gets the slow corner's clock-to-output.
read_kit $vts [list $corner] $macro_lefs $macro_libs
read_db $out/$source.odb
set ::lbc_timing_view 1
set ::clock_tree_built [expr {$source ne "3_place"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_constraints constraints/$block.$mode.sdc
set_kit_rc

# Drop the divided clock
# The model writer gives no arcs for a clock generated on an inner pin, so
# registers behind the divider's gate are modelled on clk_core, and the level
# above puts the divided clock on the block's clock pin.
foreach clock [get_clocks -quiet {clk_p2}] {
  delete_generated_clock $clock
}
set spef $views_dir/${block}_[string toupper $corner].spef
if {[string match 5_* $source] && $mode eq "func"} {
  # The timer sees extracted parasitics only once they are read back.
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} elseif {[string match 5_* $source]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Write the timing model
# The shift mode's model, which the level above reads in its own shift
# sessions, has arcs only where the shift constraints time a pin.
set view_name ${block}[expr {$mode eq "func" ? "" : "_$mode"}]_[string toupper $corner]
write_timing_model -library_name $view_name -cell_name $block $views_dir/$view_name.lib

# Write the abstract with its occupied layers blocked
if {$corner eq "ss" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$block.lef
}
