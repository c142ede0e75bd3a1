# Top level clock tree

# Drop the divided clocks while the tree is built
# Defined at the dividers' gates and at the partitions' clock pins, they
# hide those sinks from clk_core, and the tree builder then leaves them
# unbalanced. The stage reads the constraints again afterwards.
foreach clock [get_clocks {clk_t2 clk_t4 clk_p2_*}] {
  delete_generated_clock $clock
}

# Size up the dividers' clock gates and fix them again side by side
# A gate left free is moved, and may be cloned, by the tree builder, and
# the registers behind a copy lose their divided clock.
source $flow_dir/lib/pins.tcl
set block_db [ord::get_db_block]
lassign [[$block_db findInst u_divider_t2.u_gate.u_cell] getLocation] gate_x gate_y
set gate_x [expr {$gate_x / 1000.0}]
set gate_y [expr {$gate_y / 1000.0 + 0.1}]
foreach divider {u_divider_t2 u_divider_t4} {
  set gate [$block_db findInst $divider.u_gate.u_cell]
  $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  $gate setPlacementStatus UNPLACED
}
foreach divider {u_divider_t2 u_divider_t4} {
  set gate_x [place_fixed_cell $divider.u_gate.u_cell $gate_x $gate_y]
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

# Build the register tree from the clock pin
# Small clusters keep the leaves' wires short; with clusters of 30 over
# 60 um the registers spread over 130 ps.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30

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
set port_x [expr {([[$clock_port getBBox] xMin] + [[$clock_port getBBox] xMax]) / 2000.0}]
set port_y [expr {[[$clock_port getBBox] yMin] / 1000.0}]
set trunk_x [expr {$port_x - 2.0}]
set north_box [[$block_db findInst u_port0] getBBox]
set upper_box [[$block_db findInst u_port1] getBBox]
set lower_box [[$block_db findInst u_port2] getBBox]
set channel_y [expr {([$north_box yMin] + [$upper_box yMax]) / 2000.0}]
set hub_y [expr {[$upper_box yMin] / 1000.0 - 1.5}]
set foot_y [expr {[$lower_box yMax] / 1000.0 + 1.5}]
proc branch_buffer {name master x y driver_net} {
  set buffer [new_clock_buffer $name $master $x $y]
  connect_pin $buffer A $driver_net
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  connect_pin $buffer Y $net
  return $net
}
set root_net [branch_buffer clk_partitions_root BUFx12_ASAP7_75t_L $trunk_x [expr {$port_y - 3.0}] $clock_net]
set channel_net [branch_buffer clk_partitions_channel BUFx12_ASAP7_75t_L $trunk_x $channel_y $root_net]
set hub_net [branch_buffer clk_partitions_hub BUFx24_ASAP7_75t_L $trunk_x $hub_y $channel_net]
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
    set driver_net $hub_net
  } else {
    if {$foot_net eq ""} {
      set foot_net [branch_buffer clk_partitions_foot BUFx12_ASAP7_75t_L $trunk_x $foot_y $hub_net]
    }
    set driver_net $foot_net
  }
  set leaf_net [branch_buffer clk_partitions_$name BUFx12_ASAP7_75t_L [expr {$pin_x - 1.0}] [expr {$pin_y + $outside}] $driver_net]
  $iterm connect $leaf_net
}

# Buffer the register trees' roots
# The port's driver is a small buffer, which the trees' large root buffers
# would load. The partitions' root stays on the port, ahead of this buffer.
set root_loads [lsearch -all -inline -not -exact [$clock_net getITerms] [[$block_db findInst clk_partitions_root] findITerm A]]
set input_buffer [buffer_loads $root_loads BUFx4_ASAP7_75t_L clk_core_input]
set register_loads [lsearch -all -inline -not -exact [[[$input_buffer findITerm Y] getNet] getITerms] [$input_buffer findITerm Y]]
repair_clock_nets
detailed_placement
estimate_parasitics -placement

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
  detailed_placement
  estimate_parasitics -placement
}

# Balance the partitions' registers with the top's
# The later side is the target; the earlier one gets buffers in series
# ahead of its root until the means lie within half a buffer's delay.
set insertion [view_insertion [string map {CORNER SS} [lindex $macro_libs end]]]
for {set round 0} {$round < 24} {incr round} {
  set registers [mean_arrival [register_clock_pins]]
  set partitions [partition_arrival $insertion]
  set gap [expr {$partitions - $registers}]
  puts [format "Balance round %d: top registers %.1f ps, partition registers %.1f ps, gap %.1f ps" $round $registers $partitions $gap]
  if {abs($gap) < 13.0} {
    break
  }
  if {$gap > 0} {
    buffer_loads $register_loads BUFx4_ASAP7_75t_L clk_registers_delay
  } else {
    buffer_loads [list [[$block_db findInst clk_partitions_root] findITerm A]] BUFx4_ASAP7_75t_L clk_partitions_delay
  }
  detailed_placement
  estimate_parasitics -placement
}

# Clock pins below a tree pin, through buffers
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
    } elseif {![string match u_port* [get_full_name $load]]} {
      lappend sinks $load
    }
  }
  return $sinks
}

# Bring the divided clocks level with the partitions' registers
# The builder balances the dividers' gates against the free tree coarsely,
# and their registers came out about 30 ps early. Each gate gets buffers
# ahead of its clock pin until its registers' mean lies within half a
# buffer's delay of the target.
set target [partition_arrival $insertion]
foreach gate_name {u_divider_t2.u_gate.u_cell u_divider_t4.u_gate.u_cell} {
  set gate [$block_db findInst $gate_name]
  for {set round 0} {$round < 6} {incr round} {
    set mean [mean_arrival [tree_sinks [get_pins $gate_name/GCLK]]]
    puts [format "Gate %s round %d: registers %.1f ps, target %.1f ps" $gate_name $round $mean $target]
    if {$target - $mean < 13.0} {
      break
    }
    buffer_loads [list [$gate findITerm CLK]] BUFx4_ASAP7_75t_L clk_[lindex [split $gate_name .] 0]_delay
    detailed_placement
    estimate_parasitics -placement
  }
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
  detailed_placement
  estimate_parasitics -placement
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
  detailed_placement
  estimate_parasitics -placement
}
