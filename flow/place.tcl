# Placement stage

set block $::env(BLOCK)
set out $::env(OUT)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/pins.tcl
source $flow_dir/$block/setup.tcl
set_thread_count $::env(THREADS)

# Read the floorplan and constraints
read_kit $vts {ss ff} $macro_lefs $macro_libs
read_db $out/2_floorplan.odb
read_constraints $sdc
set_dont_use $dont_use
set_kit_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Place cells, then the top-facing pins
global_placement -skip_io -density $place_density
set_io_pin_constraint -region top:* -pin_names [port_bits $north_pins]
place_pins -hor_layers $edge_pin_layer -ver_layers $north_pin_layer -min_distance 2 -min_distance_in_tracks

# Place again, timing driven
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the scan chains
stitch_scan_chains $scan_chains $first_scan_chain 1
gate_constraints

# Repair and legalize
source $flow_dir/$block/eco.tcl
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Check the placed level
gate_macros
gate_supplies
gate_constraints

save_stage 3_place
