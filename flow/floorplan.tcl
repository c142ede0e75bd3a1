# Floorplan stage

set block $::env(BLOCK)
set out $::env(OUT)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/pins.tcl
source $flow_dir/$block/setup.tcl
set_thread_count $::env(THREADS)

# Read the netlist and constraints
read_kit $vts {ss ff} $macro_lefs $macro_libs
read_verilog $out/1_synth.v
link_design $block
read_constraints $sdc
set_dont_use $dont_use

# Swap in scan flops
swap_scan_flops [read_scan_exclusions $out/1_synth.reset_sync]

# Build the outline, pins, macros and power grid
source $flow_dir/$block/floorplan.tcl
source $flow_dir/$block/clock.tcl

# Check macros and supplies
gate_macros
gate_supplies

save_stage 2_floorplan
