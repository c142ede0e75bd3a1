# Clock ECO on the routed top

set block $::env(BLOCK)
set out $::env(OUT)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/$block/setup.tcl
set_thread_count $::env(THREADS)

# Read the routed top at SS
read_kit $vts {ss} $macro_lefs $macro_libs
read_db $out/$::env(INPUT).odb
set ::clock_tree_built 1
read_constraints $sdc
set_dont_use $dont_use
set_kit_rc
read_spef $out/$::env(SPEF)

# Routing settings as in the ECO rounds
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set grt_options {}
source $flow_dir/$block/route.tcl

# Clock pin of the register at one end of a path
proc register_clock_pin {pin} {
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  return ""
}

# Whether a clock pin hangs below a tree buffer
proc below_buffer {pin buffer_name} {
  for {set level 0} {$level < 20} {incr level} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return 0
    }
    set cell [get_cells -of_objects $driver]
    if {[get_full_name $cell] eq $buffer_name} {
      return 1
    }
    if {![string match BUF* [get_property $cell ref_name]]} {
      return 0
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return 0
}

# Arrival differences, launch minus capture, of the crossing pairs whose
# clk_t4 register hangs below the branch
proc branch_differences {branch} {
  set differences {}
  foreach {from to side} {clk_t4 clk_core 0 clk_core clk_t4 1} {
    set pairs [dict create]
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                    -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint -slack_max 1e30] {
      set start [register_clock_pin [get_property $path startpoint]]
      set end [register_clock_pin [get_property $path endpoint]]
      if {$start ne "" && $end ne ""} {
        dict set pairs "[get_full_name $start] [get_full_name $end]" [list $start $end]
      }
    }
    dict for {name pair} $pairs {
      if {[below_buffer [lindex $pair $side] $branch]} {
        set difference [expr {[get_property [lindex $pair 0] arrival_max_rise] - [get_property [lindex $pair 1] arrival_max_rise]}]
        lappend differences [list $from $difference]
      }
    }
  }
  return $differences
}

# Hold back the radio_time launches
# The tree stage balances the radio_time registers (clk_t4_north's branch)
# against the capture gate's registers on placement estimates, but the
# routed branch came out up to 48 ps faster than estimated, and the clk_t4
# to clk_core pairs reached -60 ps against the limit of 50 ps. A delay
# buffer after clk_t4_north_delay delays the whole branch. One is added at
# a time while the worst pair is more than 35 ps early, as long as no pair
# in either direction comes more than 35 ps late.
set branch clk_t4_north
set block_db [ord::get_db_block]
remove_fillers
set before [dict create]
foreach inst [$block_db getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
set added 0
for {set round 0} {$round < 3} {incr round} {
  set early 1e9
  set late -1e9
  foreach entry [branch_differences $branch] {
    lassign $entry from difference
    # A later branch raises clk_t4 launches and lowers clk_core launches.
    set shifted [expr {$from eq "clk_t4" ? $difference : -$difference}]
    set early [expr {min($early, $shifted)}]
    set late [expr {max($late, $shifted)}]
  }
  puts [format "Branch %s, round %d: clk_t4 side from %.1f to %.1f ps against clk_core" $branch $round $early $late]
  if {$early >= -35.0 || $late + 30.0 > 35.0} {
    break
  }
  incr added
  set target [get_pins $branch/A]
  lassign [[sta::sta_to_db_inst [get_cells $branch]] getLocation] x y
  set name ${branch}_eco_delay_$added
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $target] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name $name -net_name ${name}_net
  set net [get_nets -of_objects $target]
  [sta::sta_to_db_net $net] setSigType CLOCK
  set driver [get_pins -of_objects $net -filter "direction == output"]
  puts "Delay buffer [get_full_name [get_cells -of_objects $driver]] added before $branch"
}
puts "Delay buffers added to $branch: $added"

# Place the new cells and route their nets again globally
detailed_placement
check_placement -verbose
set touched [dict create]
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Clock ECO: [dict size $touched] nets touched"
global_route -end_incremental -allow_congestion
write_db $out/$::env(OUTPUT).odb
