# Clock tree stage

set block $::env(BLOCK)
set out $::env(OUT)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/$block/setup.tcl
set_thread_count $::env(THREADS)

# Read the placed level and constraints
read_kit $vts {ss ff} $macro_lefs $macro_libs
read_db $out/3_place.odb
read_constraints $sdc
set_dont_use $dont_use
set_kit_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Build the tree
source $flow_dir/$block/cts.tcl
repair_clock_nets

# Stitch the scan chains again along the tree
# The scan ports of a level sit together on its edge, so the chains that
# the tree order gives start and end up to the die's width away from them.
# Slew and capacitance are repaired once more for those wires.
restitch_scan_chains $scan_chains $first_scan_chain
estimate_parasitics -placement
repair_design

# Read the constraints again with propagated clocks
# Port delays now refer to the mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints $sdc
detailed_placement
estimate_parasitics -placement

# Repair setup at the slow corner
# Hold is repaired in sessions of one corner each, because with both
# corners loaded a divided clock takes the slow latency up to its gate at
# the fast corner too, which hides hold misses on paths it launches.
# The utilization cap counts macros, so only a level without them has one.
set repair_limits [expr {[llength $macro_lefs] ? {} : {-max_utilization 70}}]
repair_timing -setup -setup_margin 0 -repair_tns 100 {*}$repair_limits
detailed_placement
check_placement -verbose
estimate_parasitics -placement

gate_constraints
write_db $out/4_1_cts.odb
report_cells $out/reports/4_1_cts.cells.txt
