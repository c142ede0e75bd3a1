# Hold repair at one corner

set block $::env(BLOCK)
set out $::env(OUT)
set corner $::env(CORNER)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/$block/setup.tcl
set_thread_count $::env(THREADS)

# Read the level with its tree and this corner alone
read_kit $vts [list $corner] $macro_lefs $macro_libs
read_db $out/$::env(INPUT).odb
set ::clock_tree_built 1
# A round in shift mode reads that mode's constraints, so that the shift
# paths get hold repair too.
if {[info exists ::env(MODE)]} {
  set sdc constraints/$block.$::env(MODE).sdc
}
read_constraints $sdc
set_dont_use $dont_use
set_kit_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
estimate_parasitics -placement

# Repair hold with a margin for routing and flat timing
# The utilization cap counts macros, so only a level without them has one.
set repair_limits [expr {[llength $macro_lefs] ? {} : {-max_utilization 70}}]
repair_timing -hold -hold_margin 10 {*}$repair_limits
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $out/$::env(OUTPUT).odb
report_cells $out/reports/$::env(OUTPUT).cells.txt
