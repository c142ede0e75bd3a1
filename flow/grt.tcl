# Global routing stage

set block $::env(BLOCK)
set out $::env(OUT)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/$block/setup.tcl
set_thread_count $::env(THREADS)

# Read the level with its tree
# A hold round reads its corner alone, because with both corners loaded a
# divided clock takes the slow latency up to its gate at the fast corner.
set hold_corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : ""}]
read_kit $vts [expr {$hold_corner eq "" ? {ss ff} : [list $hold_corner]}] $macro_lefs $macro_libs
read_db $out/[expr {[info exists ::env(INPUT)] ? $::env(INPUT) : "4_cts"}].odb
remove_idle_buffers
set ::clock_tree_built 1
# A hold round in shift mode reads that mode's constraints.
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

# Set layers and capacity
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
# A level's own settings may add router options.
set grt_options {}
if {[file exists $flow_dir/$block/route.tcl]} {
  source $flow_dir/$block/route.tcl
}

# Route, stopping on any overflow
global_route -verbose -congestion_report_file $out/reports/5_1_grt.congestion.rpt {*}$grt_options

# Repair setup, or hold in a round of its own, on global routing parasitics
# The utilization cap counts macros, so only a level without them has one.
estimate_parasitics -global_routing
set repair_limits [expr {[llength $macro_lefs] ? {} : {-max_utilization 70}}]
# A hold round first makes the buffers of hold-critical input ports delay
# cells, then places and routes again. The estimator keeps the swapped
# cells' nets as invalid until a placement estimate, and the repair refuses
# to start on such a state (EST-0104), so a placement estimate comes ahead
# of the global-route one. The margin is that of the repair below.
if {$hold_corner ne "" && [slow_input_buffers 7]} {
  detailed_placement
  global_route -verbose {*}$grt_options
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}
global_route -start_incremental
# A level's own repairs, ahead of the timing repair
if {[file exists $flow_dir/$block/grt_repair.tcl]} {
  source $flow_dir/$block/grt_repair.tcl
}
if {$hold_corner eq ""} {
  repair_timing -setup -setup_margin 0 -repair_tns 100 {*}$repair_limits
} else {
  # The margin is derived from run route-top6: over the 2,046 endpoints of
  # the top within 20 ps of a hold miss at FF, the slack moved from these
  # rounds' global-route estimate to the routed level's extraction by a
  # median of -2.0 ps, with 5% of them losing more than 6.5 ps. With 7 ps
  # about one endpoint in twenty that a round repairs falls below the ECO
  # rounds' 2 ps after routing, and those rounds repair it on the
  # extracted parasitics.
  repair_hold 7 {*}$repair_limits
}
detailed_placement
check_placement -verbose
# The repair's new buffers can leave a few gcells over capacity, which the
# detailed router resolves; the first route above must be clean.
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/5_1_grt.incremental.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Check that no guide lies above the level's top layer
set top_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
set above 0
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > $top_level} {
      incr above
    }
  }
}
if {$above > 0} {
  utl::error FLW 401 "$above route guides lie above $max_routing_layer."
}
puts "Gate passed: every route guide on $min_routing_layer to $max_routing_layer"

write_db $out/5_1_grt.odb
