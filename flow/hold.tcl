# Hold repair at one corner

set block $::env(BLOCK)
set out $::env(OUT)
set corner $::env(CORNER)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/$block/setup.tcl
set_thread_count $::env(THREADS)

# Read the level with its tree and this corner alone
read_kit $vts [list $corner] $macro_lefs $macro_libs
read_db $out/$::env(INPUT).odb
remove_idle_buffers
set ::clock_tree_built 1
# A round in shift mode reads that mode's constraints, so that the shift
# paths get hold repair too.
if {[info exists ::env(MODE)]} {
  set sdc constraints/$block.$::env(MODE).sdc
}
if {[info exists ::env(MODE)] && $::env(MODE) eq "shift"} {
  read_shift_constraints $sdc
} else {
  read_constraints $sdc
}
set_dont_use $dont_use
set_kit_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
estimate_parasitics -placement

# Repair hold with a margin for routing
# The margin is derived from run route-top6: over the 4,821 endpoints of
# the partition within 20 ps of a hold miss at FF, the slack moved from
# this stage's placement estimate to the routed level's extraction by a
# median of 0.0 ps, with 1% of them losing more than 5.6 ps and the worst
# 11.8 ps. With 5 ps about one endpoint in a hundred of those the repair
# touches falls below zero after routing, and the route stage's hold round
# on the extracted parasitics repairs those. The 10 ps used before had the
# repair treat 1,478 scan inputs and 596 other endpoints at FF, against 704
# that missed hold at all.
# The utilization cap counts macros, so only a level without them has one.
set repair_limits [expr {[llength $macro_lefs] ? {} : {-max_utilization 70}}]
slow_input_buffers 5
estimate_parasitics -placement
repair_hold 5 {*}$repair_limits
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $out/$::env(OUTPUT).odb
report_cells $out/reports/$::env(OUTPUT).cells.txt
