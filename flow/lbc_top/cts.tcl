# Top level clock tree

# Drop the divided clocks while the tree is built
# Defined at the dividers' gates and at the partitions' clock pins, they
# hide those sinks from clk_core, and the tree builder then leaves them
# unbalanced. The stage reads the constraints again afterwards.
foreach clock [get_clocks {clk_t2 clk_t4 clk_p2_*}] {
  delete_generated_clock $clock
}

# Size up the dividers' clock gates and fix them again where they stood
# A gate left free is moved, and may be cloned, by the tree builder, and
# the registers behind a copy lose their divided clock.
source $flow_dir/lib/pins.tcl
set block_db [ord::get_db_block]
foreach divider {u_divider_t2 u_divider_t4} {
  set gate [$block_db findInst $divider.u_gate.u_cell]
  lassign [$gate getLocation] gate_x gate_y
  $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  $gate setPlacementStatus UNPLACED
  place_fixed_cell $divider.u_gate.u_cell [expr {$gate_x / 1000.0}] [expr {$gate_y / 1000.0 + 0.1}]
}

# Take the macros' clock pins off the net
# The builder hangs SRAMs and partitions on one macro tree, and clocked the
# SRAMs 150 ps ahead of the registers beside them. The SRAMs go back onto the
# register tree's leaves, and the partitions get a branch of their own.
set clock_port [$block_db findBTerm clk_core]
set clock_net [$clock_port getNet]
set sram_pins {}
set partition_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "lbc_port"} {
    lappend partition_pins $iterm
  } else {
    lappend sram_pins $iterm
  }
  $iterm disconnect
}
puts "Took [llength $sram_pins] SRAM and [llength $partition_pins] partition clock pins off the tree"

# Tree helpers
proc new_clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x * 1000)}] [expr {int($y * 1000)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc connect_pin {inst pin net} {
  [$inst findITerm $pin] connect $net
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A net is on the free tree when no clock gate lies between it and the port
proc on_free_tree {net port} {
  while {[lsearch -exact [$net getBTerms] $port] < 0} {
    set driver [driver_inst $net]
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

# Insert a buffer ahead of a group of load pins on one net
# The buffer is placed at the loads' centre and takes them all over.
proc buffer_loads {loads master prefix} {
  set block [ord::get_db_block]
  set net [[lindex $loads 0] getNet]
  set x 0.0
  set y 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / 1000.0 / [llength $loads]}]
    set y [expr {$y + $pin_y / 1000.0 / [llength $loads]}]
  }
  set name $prefix
  set index 0
  while {[$block findInst $name] ne "NULL"} {
    set name ${prefix}_[incr index]
  }
  set buffer [new_clock_buffer $name $master $x $y]
  connect_pin $buffer A $net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  connect_pin $buffer Y $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $buffer
}

proc branch_buffer {name master x y driver_net} {
  set buffer [new_clock_buffer $name $master $x $y]
  connect_pin $buffer A $driver_net
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  connect_pin $buffer Y $net
  return $net
}

# Split the register sinks between a north tree and a core tree
# The sinks above partition 1 (the north band and the channel between ports
# 0 and 1) lie 90 um from those of the core band, across two partitions. One
# tree over both put its inner buffers in that channel, and the core band's
# leaves then lay 100 um from them. A buffer beside the clock pin feeds a
# root for each tree: the north root beside it, and the core band's hub at
# the top of the band, through a trunk with a repeater in the channel between
# ports 0 and 1, as the partitions' branch does. Clock gates hang ahead of
# the trees, on the nets that feed their roots, so that delay buffers ahead
# of each gate can bring its registers level with the rest.
set port_x [expr {([[$clock_port getBBox] xMin] + [[$clock_port getBBox] xMax]) / 2000.0}]
set port_y [expr {[[$clock_port getBBox] yMin] / 1000.0}]
set north_box [[$block_db findInst u_port0] getBBox]
set upper_box [[$block_db findInst u_port1] getBBox]
set lower_box [[$block_db findInst u_port2] getBBox]
set north_limit [expr {[$upper_box yMax] / 1000.0}]
set channel_y [expr {([$north_box yMin] + [$upper_box yMax]) / 2000.0}]
set hub_y [expr {[$upper_box yMin] / 1000.0 - 1.5}]
set foot_y [expr {[$lower_box yMax] / 1000.0 + 1.5}]
set register_trunk_x [expr {$port_x + 2.0}]

proc pin_y {iterm} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  return [expr {$pin_y / 1000.0}]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

set clock_loads [$clock_net getITerms]
set input_net [branch_buffer clk_core_input BUFx4_ASAP7_75t_L $register_trunk_x [expr {$port_y - 3.0}] $clock_net]
set north_net [branch_buffer clk_north_root BUFx12_ASAP7_75t_L [expr {$register_trunk_x + 2.0}] [expr {$port_y - 6.0}] $input_net]
set trunk_net [branch_buffer clk_core_trunk BUFx12_ASAP7_75t_L $register_trunk_x [expr {$port_y - 6.0}] $input_net]
set trunk_channel_net [branch_buffer clk_core_channel BUFx12_ASAP7_75t_L $register_trunk_x $channel_y $trunk_net]
set hub_net [branch_buffer clk_core_hub BUFx24_ASAP7_75t_L $register_trunk_x $hub_y $trunk_channel_net]
set counts [dict create north 0 core 0 north_gates 0 core_gates 0]
foreach iterm $clock_loads {
  set north [expr {[pin_y $iterm] > $north_limit}]
  set gate [is_clock_gate [$iterm getInst]]
  $iterm disconnect
  if {$gate} {
    $iterm connect [expr {$north ? $input_net : $trunk_channel_net}]
    dict incr counts [expr {$north ? "north_gates" : "core_gates"}]
  } else {
    $iterm connect [expr {$north ? $north_net : $hub_net}]
    dict incr counts [expr {$north ? "north" : "core"}]
  }
}
puts "Register sinks: $counts"

# Split clk_t4 the same way
# Its gate stands in the core band. A buffer beside it drives the north
# part through a repeater in the channel between ports 0 and 1, which roots
# that part's tree; driven from the gate itself, that 50 um wire had a
# 180 ps slew.
set t4_net [[[$block_db findInst u_divider_t4.u_gate.u_cell] findITerm GCLK] getNet]
set t4_north {}
set t4_core {}
foreach iterm [$t4_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[pin_y $iterm] > $north_limit} {
    lappend t4_north $iterm
  } else {
    lappend t4_core $iterm
  }
}
set t4_core_buffer [buffer_loads $t4_core BUFx12_ASAP7_75t_L clk_t4_core]
set t4_north_buffer [buffer_loads $t4_north BUFx12_ASAP7_75t_L clk_t4_north]
lassign [$t4_north_buffer getLocation] t4_north_x
$t4_north_buffer setLocation $t4_north_x [expr {int($channel_y * 1000)}]
set t4_repeater [buffer_loads [list [$t4_north_buffer findITerm A]] BUFx12_ASAP7_75t_L clk_t4_north_feed]
lassign [[$block_db findInst u_divider_t4.u_gate.u_cell] getLocation] t4_gate_x t4_gate_y
$t4_repeater setLocation $t4_gate_x [expr {$t4_gate_y + 270}]
puts "clk_t4 sinks: [llength $t4_north] north, [llength $t4_core] core"

# Build a tree on each root and on each divider gate's output
# The register file's gates drive their few registers directly. Their
# enables come from clk_t2, so each gate's clock pin must arrive within
# 50 ps of the clk_t2 registers, as its registers do; a tree below the gate
# put it 95 ps ahead of them.
set tree_nets [list [$north_net getName] [$hub_net getName] \
  [[[$t4_core_buffer findITerm Y] getNet] getName] [[[$t4_north_buffer findITerm Y] getNet] getName]]
foreach inst [$block_db getInsts] {
  if {![is_clock_gate $inst] || [$inst getName] eq "u_divider_t4.u_gate.u_cell"} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[string match u_registers.* [$inst getName]]} {
    # The capture gate's registers take radio_time from clk_t4 while its
    # enable comes from clk_t2, so the gate's own delay lies between the
    # two crossings. Its 32 registers span 35 um: ICGx4 took 51 ps from
    # clock pin to output at SS there, ICGx8DC 32 (route-top4).
    set gate_master [expr {[$inst getName] eq "u_registers.u_capture_gate.u_cell" ? "ICGx8DC_ASAP7_75t_L" : "ICGx4_ASAP7_75t_L"}]
    $inst swapMaster [[ord::get_db] findMaster $gate_master]
    puts "Gate [$inst getName] drives [expr {[llength [$net getITerms]] - 1}] registers directly"
  } else {
    lappend tree_nets [$net getName]
  }
}
puts "Tree nets: $tree_nets"
detailed_placement
estimate_parasitics -placement
# Small clusters keep the leaves' wires short; with clusters of 30 over
# 60 um the registers spread over 130 ps.
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30

# Give far registers a leaf of their own
# The builder hung four response registers beside partition 1 on an inner
# node of the north tree, 120 to 130 um away, and some leaves reach
# registers 40 to 70 um away. After routing those clock pins broke the slew
# limit, and the ECO's buffer beside them made them 70 ps late (route-top4).
# Registers more than 40 um from their tree buffer get a buffer beside
# them, at the level of that buffer's leaves: on the buffer's own net when
# it drives other buffers, else on the net that feeds it. Registers within
# 30 um of each other share one.
set far_groups [dict create]
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set driver [driver_inst [$clock_pin getNet]]
  if {$driver eq "" || ![string match clkbuf* [$driver getName]]} {
    continue
  }
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
  if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) > 40000} {
    dict lappend far_groups [$driver getName] $clock_pin
  }
}
set far_leaves 0
dict for {driver_name pins} $far_groups {
  set driver [$block_db findInst $driver_name]
  set inner 0
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set inner 1
    }
  }
  while {[llength $pins]} {
    lassign [[lindex $pins 0] getAvgXY] found seed_x seed_y
    set group {}
    set rest {}
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {abs($pin_x - $seed_x) + abs($pin_y - $seed_y) <= 30000} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set pins $rest
    set leaf [buffer_loads $group BUFx4_ASAP7_75t_L clk_far_leaf]
    if {!$inner} {
      set feed [[$driver findITerm A] getNet]
      [$leaf findITerm A] disconnect
      connect_pin $leaf A $feed
    }
    incr far_leaves
    puts "Far leaf [$leaf getName] for [llength $group] registers of $driver_name ([expr {$inner ? "inner" : "leaf"}])"
  }
}
puts "Far leaves: $far_leaves"

# Hang each SRAM clock pin on the nearest free leaf
# A leaf is a tree buffer that drives register clock pins directly.
set leaves {}
foreach inst [$block_db getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      incr registers
    }
  }
  if {$registers > 0 && [on_free_tree $net $clock_port]} {
    lappend leaves $inst
  }
}
puts "Found [llength $leaves] free leaves"
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  dict lappend sram_leaves [$best getName] $iterm
}

# Give each SRAM a buffer of its own beside the leaf that it matches
# Its clock pins are heavy, and on the leaf's own net they broke the
# clock slew limit.
dict for {leaf_name pins} $sram_leaves {
  set leaf [$block_db findInst $leaf_name]
  set leaf_input [[$leaf findITerm A] getNet]
  foreach iterm $pins {
    dict lappend by_macro [[$iterm getInst] getName] $iterm
  }
}
dict for {macro pins} $by_macro {
  set leaf_name ""
  dict for {name leaf_pins} $sram_leaves {
    if {[lsearch -exact $leaf_pins [lindex $pins 0]] >= 0} {
      set leaf_name $name
    }
  }
  set leaf [$block_db findInst $leaf_name]
  set leaf_input [[$leaf findITerm A] getNet]
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set buffer [new_clock_buffer clk_sram_$macro BUFx16f_ASAP7_75t_L [expr {$pin_x / 1000.0 - 3.0}] [expr {$pin_y / 1000.0}]]
  connect_pin $buffer A $leaf_input
  set net [odb::dbNet_create $block_db clk_sram_${macro}_net]
  $net setSigType CLOCK
  connect_pin $buffer Y $net
  foreach iterm $pins {
    $iterm connect $net
  }
  puts "SRAM $macro on its own buffer beside $leaf_name"
}

# Build the partitions' branch
# A root buffer beside the clock pin drives a trunk down the middle of the
# die, through the channel between ports 0 and 1, to a hub at the top of the
# core band. The hub drives a leaf buffer in front of each partition's clock
# pin within 60 um of it, and a repeater at the foot of the band for the rest.
# Every wire of the branch stays under 60 um.
set trunk_x [expr {$port_x - 2.0}]
set root_net [branch_buffer clk_partitions_root BUFx12_ASAP7_75t_L $trunk_x [expr {$port_y - 3.0}] $clock_net]
set channel_net [branch_buffer clk_partitions_channel BUFx12_ASAP7_75t_L $trunk_x $channel_y $root_net]
set partition_hub_net [branch_buffer clk_partitions_hub BUFx24_ASAP7_75t_L $trunk_x $hub_y $channel_net]
set foot_net ""
foreach iterm $partition_pins {
  set inst [$iterm getInst]
  set name [$inst getName]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set pin_x [expr {$pin_x / 1000.0}]
  set pin_y [expr {$pin_y / 1000.0}]
  set box [$inst getBBox]
  set outside [expr {$pin_y * 1000 > ([$box yMin] + [$box yMax]) / 2 ? 1.5 : -2.0}]
  if {abs($pin_y - $hub_y) <= 60.0} {
    set driver_net $partition_hub_net
  } else {
    if {$foot_net eq ""} {
      set foot_net [branch_buffer clk_partitions_foot BUFx12_ASAP7_75t_L $trunk_x $foot_y $partition_hub_net]
    }
    set driver_net $foot_net
  }
  set leaf_net [branch_buffer clk_partitions_$name BUFx12_ASAP7_75t_L [expr {$pin_x - 1.0}] [expr {$pin_y + $outside}] $driver_net]
  $iterm connect $leaf_net
}

repair_clock_nets
detailed_placement

# Route the hand-built branches at double spacing
# Their wires run 45 to 100 um, across partitions. At double width as well,
# their vias left about 100 RECTONLY violations on M4 to M6 in detailed
# routing.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
foreach net [$block_db getNets] {
  set driver [driver_inst $net]
  if {$driver ne "" && [regexp {^clk_(core_input|core_trunk|core_channel|partitions_root|partitions_channel|partitions_hub|partitions_foot|t4_north_feed)$} [$driver getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# Balance on global-route parasitics
# The trunks and the upper levels of the core band's tree run 50 to 70 um,
# and on global routing their delay grew by 60 ps over the placement
# estimate, against 8 ps for the north tree's. Every round below reads
# global-route parasitics and routes its new buffers incrementally, with the
# global route stage's layers and capacities.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set grt_options {}
source $flow_dir/lbc_top/route.tcl
global_route -allow_congestion {*}$grt_options
estimate_parasitics -global_routing
global_route -start_incremental
proc refresh {} {
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  global_route -start_incremental
}

# Arrival helpers
# The partition's registers sit behind its clock pin by the view's insertion
# delay, the mean of its min and max clock tree paths.
proc view_insertion {lib_file} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set values {}
  foreach kind {min max} {
    set pattern $kind
    append pattern {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 601 "No $kind clock tree path in $lib_file."
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match u_port* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  foreach cell [get_cells -filter "ref_name =~ fakeregfile*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[regexp {/[rw]clk$} [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc partition_arrival {insertion} {
  set pins [get_pins u_port*/clk_core]
  return [expr {[mean_arrival $pins] + $insertion}]
}

# Bring the partitions' clock pins level
# The trunk reaches the nearest partition first, so every earlier pin gets
# buffers ahead of its leaf until all lie within 12 ps of the latest.
set_propagated_clock [all_clocks]
for {set round 0} {$round < 12} {incr round} {
  set arrivals {}
  foreach iterm $partition_pins {
    set name [[$iterm getInst] getName]
    dict set arrivals $name [get_property [get_pins $name/clk_core] arrival_max_rise]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  puts "Partition round $round: [dict map {name value} $arrivals {format %.1f $value}]"
  set moved 0
  dict for {name arrival} $arrivals {
    if {$latest - $arrival > 12.0} {
      buffer_loads [list [[$block_db findInst clk_partitions_$name] findITerm A]] BUFx2_ASAP7_75t_L clk_partitions_${name}_delay
      incr moved
    }
  }
  if {!$moved} {
    break
  }
  refresh
}

# Register and SRAM clock pins below a tree pin, through buffers
proc tree_sinks {driver_pin} {
  set sinks {}
  set net [get_nets -quiet -of_objects $driver_pin]
  if {$net eq ""} {
    return {}
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[string match BUF* [get_property $cell ref_name]]} {
      lappend sinks {*}[tree_sinks [get_pins -of_objects $cell -filter "direction == output"]]
    } elseif {![string match u_port* [get_full_name $load]] && ![string match ICG* [get_property $cell ref_name]]} {
      lappend sinks $load
    }
  }
  return $sinks
}

# Balance two branches
# The earlier one gets buffers ahead of its root until the means of their
# registers lie within half a buffer's delay.
proc balance_branches {early_name late_name} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 8} {incr round} {
    set means [dict create]
    foreach name [list $early_name $late_name] {
      dict set means $name [mean_arrival [tree_sinks [get_pins $name/Y]]]
    }
    puts [format "Branch round %d: %s %.1f ps, %s %.1f ps" $round \
      $early_name [dict get $means $early_name] $late_name [dict get $means $late_name]]
    set gap [expr {[dict get $means $late_name] - [dict get $means $early_name]}]
    if {abs($gap) < 13.0} {
      break
    }
    set name [expr {$gap > 0 ? $early_name : $late_name}]
    buffer_loads [list [[$block findInst $name] findITerm A]] BUFx4_ASAP7_75t_L ${name}_delay
    refresh
  }
}

# Bring the north tree level with the core tree, and the two halves of
# clk_t4's tree level with each other
balance_branches clk_north_root clk_core_trunk
balance_branches clk_t4_north clk_t4_core

# Level the gates, the free trees and the partitions
# The gates hang ahead of the trees' roots, so their registers mostly come
# early. Where a gate's registers come late, both free trees first get
# buffers ahead of their roots, until none is more than 8 ps later than
# they are. The free trees are then brought level with the partitions'
# registers by buffers ahead of the whole register side (its gates too) or
# of the partitions' branch, and each gate gets buffers ahead of its clock
# pin until its registers' mean lies no more than 8 ps ahead of the
# partitions' registers. The rx and tx budgets refer to clk_t2's registers
# and those of the evt_ pins to clk_t4's, and a gate's registers that come
# early miss hold at the partitions' inputs at FF, so a gate's registers
# rather come late than early.
proc gate_sinks {} {
  set gates [dict create]
  foreach gate [[ord::get_db_block] getInsts] {
    if {[is_clock_gate $gate]} {
      set sinks [tree_sinks [get_pins [$gate getName]/GCLK]]
      if {[llength $sinks]} {
        dict set gates [$gate getName] $sinks
      }
    }
  }
  return $gates
}
proc free_mean {} {
  return [mean_arrival [concat [tree_sinks [get_pins clk_north_root/Y]] [tree_sinks [get_pins clk_core_trunk/Y]]]]
}
for {set round 0} {$round < 8} {incr round} {
  set latest 0.0
  dict for {gate_name sinks} [gate_sinks] {
    set latest [expr {max($latest, [mean_arrival $sinks])}]
  }
  set free [free_mean]
  puts [format "Free round %d: free trees %.1f ps, latest gate %.1f ps" $round $free $latest]
  if {$latest - $free <= 8.0} {
    break
  }
  foreach root {clk_north_root clk_core_hub} {
    buffer_loads [list [[$block_db findInst $root] findITerm A]] BUFx4_ASAP7_75t_L ${root}_delay
  }
  refresh
}
set insertion [view_insertion [string map {CORNER SS} [lindex $macro_libs end]]]
for {set round 0} {$round < 24} {incr round} {
  set registers [free_mean]
  set partitions [partition_arrival $insertion]
  set gap [expr {$partitions - $registers}]
  puts [format "Balance round %d: free trees %.1f ps, partition registers %.1f ps, gap %.1f ps" $round $registers $partitions $gap]
  if {abs($gap) < 13.0} {
    break
  }
  if {$gap > 0} {
    buffer_loads [list [[$block_db findInst clk_core_input] findITerm A]] BUFx4_ASAP7_75t_L clk_registers_delay
  } else {
    buffer_loads [list [[$block_db findInst clk_partitions_root] findITerm A]] BUFx4_ASAP7_75t_L clk_partitions_delay
  }
  refresh
}
# The register file's gates take their enables from clk_t2 registers, so
# each also gets buffers until its clock pin is within 35 ps of those
# registers; stopped at the first rule alone, the capture gate's pin came
# 50.5 ps ahead of them at SS after routing (route-top3).
set target [partition_arrival $insertion]
foreach gate_name [dict keys [gate_sinks]] {
  set gate [$block_db findInst $gate_name]
  for {set round 0} {$round < 16} {incr round} {
    set mean [mean_arrival [tree_sinks [get_pins $gate_name/GCLK]]]
    set lead 0.0
    if {[string match u_registers.* $gate_name]} {
      set t2_mean [mean_arrival [tree_sinks [get_pins u_divider_t2.u_gate.u_cell/GCLK]]]
      set lead [expr {$t2_mean - [get_property [get_pins $gate_name/CLK] arrival_max_rise]}]
    }
    puts [format "Gate %s round %d: registers %.1f ps, partition registers %.1f ps, clock pin %.1f ps ahead of clk_t2" \
      $gate_name $round $mean $target $lead]
    if {$target - $mean <= 8.0 && $lead <= 35.0} {
      break
    }
    buffer_loads [list [$gate findITerm CLK]] BUFx4_ASAP7_75t_L clk_gate_delay
    refresh
  }
}

# Bring late far leaves forward
# A far leaf lies at the end of a long wire from its tree buffer: fed from
# the north tree's inner node, the response registers beside partition 1
# came 57 ps after the free trees' mean on global-route parasitics (the
# first run with far leaves). A far leaf whose registers lie more than 15 ps
# after the target is fed from one level higher up the tree in each round,
# until none is or its feed is no tree buffer's.
for {set round 0} {$round < 3} {incr round} {
  set moved 0
  foreach leaf [$block_db getInsts] {
    if {![string match clk_far_leaf* [$leaf getName]]} {
      continue
    }
    set sinks [tree_sinks [get_pins [$leaf getName]/Y]]
    if {![llength $sinks]} {
      continue
    }
    set mean [mean_arrival $sinks]
    set driver [driver_inst [[$leaf findITerm A] getNet]]
    if {$mean - $target <= 15.0 || $driver eq "" || ![string match clkbuf* [$driver getName]]} {
      continue
    }
    set upper [[$driver findITerm A] getNet]
    [$leaf findITerm A] disconnect
    connect_pin $leaf A $upper
    incr moved
    puts [format "Far leaf %s: registers at %.1f ps, fed from %s" [$leaf getName] $mean [$upper getName]]
  }
  puts "Far round $round: moved $moved leaves"
  if {!$moved} {
    break
  }
  refresh
}

# Hold back the capture gate's clk_t4 launches
# Its registers sample radio_time, whose registers were the earliest of
# clk_t4 (431 ps against a mean of 445 at SS, route-top4), so they came
# 69 ps after them while the gate's clock pin stood 24 ps ahead of the
# clk_t2 registers that launch its enable. The leaves that clock those
# radio_time registers get a small buffer each round until the gate's
# registers lie no more than 35 ps after them.
proc startpoint_pins {pins} {
  set starts {}
  foreach pin [get_fanin -to $pins -startpoints_only -flat] {
    lappend starts [get_full_name $pin]
  }
  return $starts
}
set t4_sinks [dict create]
foreach pin [tree_sinks [get_pins u_divider_t4.u_gate.u_cell/GCLK]] {
  dict set t4_sinks [get_full_name $pin] $pin
}
set capture_pins [tree_sinks [get_pins u_registers.u_capture_gate.u_cell/GCLK]]
set capture_data {}
foreach pin $capture_pins {
  foreach cell_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $cell_pin lib_pin_name] eq "D"} {
      lappend capture_data $cell_pin
    }
  }
}
set t4_launch {}
foreach name [startpoint_pins $capture_data] {
  if {[dict exists $t4_sinks $name]} {
    lappend t4_launch [dict get $t4_sinks $name]
  }
}
puts "Capture gate: [llength $capture_pins] registers, [llength $t4_launch] clk_t4 launches"
for {set round 0} {$round < 4 && [llength $t4_launch]} {incr round} {
  set latest 0.0
  foreach pin $capture_pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  set leaves [dict create]
  set earliest 1e9
  foreach pin $t4_launch {
    set arrival [get_property $pin arrival_max_rise]
    set earliest [expr {min($earliest, $arrival)}]
    if {$latest - $arrival > 35.0} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      dict set leaves [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  puts [format "Capture round %d: registers up to %.1f ps, clk_t4 launches from %.1f ps, %d leaves to hold back" \
    $round $latest $earliest [dict size $leaves]]
  if {![dict size $leaves]} {
    break
  }
  foreach leaf_name [dict keys $leaves] {
    set leaf [$block_db findInst $leaf_name]
    if {$leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]]} {
      continue
    }
    buffer_loads [list [$leaf findITerm A]] BUFx2_ASAP7_75t_L ${leaf_name}_delay
  }
  refresh
}

# Hold back the early leaves
# A leaf whose sinks arrive more than 20 ps ahead of the target gets one
# small buffer ahead of it in each round. A buffer that also drives other
# buffers is left alone, since holding it back moves its whole branch.
for {set round 0} {$round < 3} {incr round} {
  set groups [dict create]
  foreach pin [register_clock_pins] {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict lappend groups [get_full_name [get_cells -of_objects $driver]] $pin
  }
  set moved 0
  dict for {leaf_name pins} $groups {
    set leaf [$block_db findInst $leaf_name]
    if {$leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]]} {
      continue
    }
    # The engine's SRAMs launch the top's longest paths: their reads feed
    # the stage-1 compares. Held back by 44 ps, symbol0's read missed setup
    # at SS by 148 ps on global-route parasitics, so their clocks are left
    # early, and hold at their inputs is repaired on the data side.
    if {[string match clk_sram_u_engine.* $leaf_name]} {
      continue
    }
    set inner 0
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set inner 1
      }
    }
    if {$inner} {
      continue
    }
    set mean [mean_arrival $pins]
    if {$target - $mean > 20.0} {
      buffer_loads [list [$leaf findITerm A]] BUFx2_ASAP7_75t_L ${leaf_name}_delay
      incr moved
    }
  }
  puts "Leaf round $round: held back $moved leaves"
  if {!$moved} {
    break
  }
  refresh
}

# Hold back single early registers
# A register on an inner buffer of the tree that still arrives more than
# 40 ps early gets small buffers of its own, one in each round.
for {set round 0} {$round < 3} {incr round} {
  set moved 0
  foreach pin [register_clock_pins] {
    if {$target - [get_property $pin arrival_max_rise] > 40.0} {
      buffer_loads [list [sta::sta_to_db_pin $pin]] BUFx2_ASAP7_75t_L clk_register_delay
      incr moved
    }
  }
  puts "Register round $round: held back $moved single registers"
  if {!$moved} {
    break
  }
  refresh
}

# Fix the tree in place
# Later repairs legalize around its cells instead of moving them, so that
# the incremental routes of those repairs leave the clock nets as they are.
set fixed 0
foreach inst [$block_db getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL"} {
    set output [$inst findITerm GCLK]
  }
  if {$output ne "NULL" && [$output getNet] ne "NULL" && ([[$output getNet] getSigType] eq "CLOCK" || [is_clock_gate $inst])} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
puts "Fixed $fixed clock tree cells in place"

# Close the incremental route; the stage goes on with placement estimates.
global_route -end_incremental -allow_congestion
estimate_parasitics -placement
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
