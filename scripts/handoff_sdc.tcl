# Hand-off constraints of one level and mode

# Read the final level with its own parasitics, so that the port budgets
# refer to the clock arrivals of the built tree, and write the constraints
# out whole: the written file needs neither the common file nor the SDC
# helper of the sign-off installation.
set block $::env(BLOCK)
set out $::env(OUT)
set mode $::env(MODE)
set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/$block/setup.tcl

read_kit $vts {ss} $macro_lefs $macro_libs
read_db $out/6_final.odb
set ::clock_tree_built 1
read_constraints constraints/$block.$mode.sdc
read_spef $out/6_final.spef
write_sdc -digits 4 $::env(SDC_OUT)
puts "Written $::env(SDC_OUT)"
