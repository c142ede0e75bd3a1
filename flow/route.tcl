# Detailed routing stage

set block $::env(BLOCK)
set out $::env(OUT)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/$block/setup.tcl
set_thread_count $::env(THREADS)

# Read the globally routed level
read_kit $vts {ss} $macro_lefs $macro_libs
read_db $out/5_1_grt.odb

# Route on the level's own layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
# A level may cap the router's iterations; it then writes what it has.
set route_limit [expr {[info exists ::env(ROUTE_ITERATIONS)] ? [list -droute_end_iter $::env(ROUTE_ITERATIONS)] : {}}]
detailed_route -output_drc $out/reports/5_route.drc.rpt -save_guide_updates -verbose 1 {*}$route_limit

write_db $out/5_2_route.odb

# Fill the rows
# Every threshold flavor's fill is offered, so each gap takes the implant
# of the cells beside it.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement -verbose
global_connect

write_db $out/5_route.odb
