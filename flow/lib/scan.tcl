# Scan flop swap and chain stitching

# Reset synchronizer flops listed by synthesis stay out of the chains
proc read_scan_exclusions {file} {
  set prefixes {}
  set handle [open $file r]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] ne ""} {
      lappend prefixes "[string trim $line]."
    }
  }
  close $handle
  return $prefixes
}

proc is_excluded {name prefixes} {
  foreach prefix $prefixes {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

# Replace every plain DFFHQN by the SDFH of the same drive and flavor
# The scan flop has the same D, CLK and QN, so the function holds while
# scan_en is low. SI stays open until the chains are stitched.
proc swap_scan_flops {prefixes} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavor]} {
      continue
    }
    if {[is_excluded $name $prefixes]} {
      lappend kept $name
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "$name.plain"
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
  }
  if {[llength $kept] != 2 * [llength $prefixes]} {
    utl::error FLW 201 "Expected two flops in each of [llength $prefixes] reset synchronizers, found [llength $kept]: $kept"
  }
  puts "Swapped $swapped flops for scan flops, kept [llength $kept] reset synchronizer flops"
  return $swapped
}

# Stitch the scan flops into chains by location
# The die is cut into as many columns of equal flop count as there are
# chains. Each chain walks the west half of its column row by row away
# from the scan pins' edge and comes back up the east half, so it starts
# and ends near its scan_in and scan_out pins.
proc stitch_scan_chains {chains first_chain from_north} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set location [$inst getLocation]
      lappend flops [list $inst [lindex $location 0] [lindex $location 1]]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]
  set away [expr {$from_north ? "decreasing" : "increasing"}]
  set back [expr {$from_north ? "increasing" : "decreasing"}]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set column [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set half [expr {[llength $column] / 2}]
    set ordered [concat \
      [serpentine [lrange $column 0 [expr {$half - 1}]] $away] \
      [serpentine [lrange $column $half end] $back]]

    set port [expr {$first_chain + $chain}]
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set previous [$scan_in getNet]
    foreach flop $ordered {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    connect_scan_out $scan_out $previous
    lappend lengths [llength $ordered]
  }
  puts "Stitched $chains chains from scan_in\[$first_chain\], lengths $lengths"
  return $lengths
}

# Order flops row by row in the given vertical direction, alternating the
# horizontal direction from one row to the next
proc serpentine {flops direction} {
  set ordered {}
  set row {}
  set row_y ""
  set forward 1
  foreach flop [lsort -integer -index 2 -$direction $flops] {
    if {$row_y ne "" && [lindex $flop 2] != $row_y} {
      lappend ordered {*}[lsort -integer -index 1 -[expr {$forward ? "increasing" : "decreasing"}] $row]
      set forward [expr {!$forward}]
      set row {}
    }
    lappend row $flop
    set row_y [lindex $flop 2]
  }
  lappend ordered {*}[lsort -integer -index 1 -[expr {$forward ? "increasing" : "decreasing"}] $row]
  return $ordered
}

# Drive a scan output port from the last flop of its chain
# The RTL ties the port low; the tie cell goes once it drives nothing.
proc connect_scan_out {port net} {
  set block [ord::get_db_block]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
}

# Stitch the chains again in clock tree order
# Chains stitched by location alone run between leaves of different
# branches of the clock tree, and the hold check of such a link sees the
# early and late derates on every buffer below the branch point. In run
# route-top6 the partition's hold repair put 1,562 of its 3,002 buffers on
# scan inputs. Once the tree is built, the scan flops are ordered by a walk
# of the tree from the clock port: the flops of one leaf net follow each
# other, nearest first, and the leaves of one buffer follow each other, so
# most links share their clock path up to the leaf. The order is cut into
# the same number of chains of the same lengths as before. The chains'
# head and tail cells (the port buffers) stay; every scan input is
# reconnected, and a buffer left driving nothing is removed.
proc tree_ordered_flops {} {
  set block [ord::get_db_block]
  set ordered {}
  set visited [dict create]
  set here {0 0}
  walk_clock_net [[$block findBTerm clk_core] getNet] here ordered visited
  return $ordered
}

# Index of the item nearest a point; each item is {object {x y}}
proc nearest_item {items here} {
  set best 0
  set best_distance -1
  for {set i 0} {$i < [llength $items]} {incr i} {
    lassign [lindex $items $i 1] x y
    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }
  return $best
}

# Walk a clock net depth first: its own scan flops, nearest first from
# where the walk stands, then the nets of the tree cells that it drives,
# nearest first. Only buffers, inverters and clock gates are followed.
proc walk_clock_net {net here_name ordered_name visited_name} {
  upvar $here_name here $ordered_name ordered $visited_name visited
  if {[dict exists $visited [$net getName]]} {
    return
  }
  dict set visited [$net getName] 1
  set flops {}
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops [list $inst [$inst getLocation]]
    } elseif {[regexp {^(BUF|INV|ICG|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend children [list [$out getNet] [$inst getLocation]]
        }
      }
    }
  }
  while {[llength $flops]} {
    set index [nearest_item $flops $here]
    lassign [lindex $flops $index] flop here
    lappend ordered $flop
    set flops [lreplace $flops $index $index]
  }
  while {[llength $children]} {
    set index [nearest_item $children $here]
    set child [lindex $children $index]
    set children [lreplace $children $index $index]
    walk_clock_net [lindex $child 0] here ordered visited
  }
}

# The net that feeds a chain: the output of the scan input's port buffer,
# or the port's own net. Repeaters that a repair put beyond the port
# buffer for the chain as stitched before are left idle and removed.
proc chain_head_net {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# The input of a scan output's port buffer, or none
proc chain_tail_iterm {port} {
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  return ""
}

# Location of a port's first pin shape
proc port_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc restitch_scan_chains {chains first_chain} {
  set block [ord::get_db_block]
  set flops [tree_ordered_flops]
  set all 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr all
    }
  }
  if {[llength $flops] != $all} {
    utl::error FLW 202 "The clock tree walk reached [llength $flops] of $all scan flops."
  }

  # Heads and tails of the chains as stitched
  set heads {}
  set tails {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [expr {$first_chain + $chain}]
    lappend heads [chain_head_net [[$block findBTerm "scan_in\[$port\]"] getNet]]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    lappend tails [list $scan_out [chain_tail_iterm $scan_out]]
  }

  # Free every scan input
  set freed [dict create]
  foreach flop $flops {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      dict set freed [[$si getNet] getName] [$si getNet]
      $si disconnect
    }
  }

  # Chain ends beside the scan ports
  # A level's scan ports sit together on its edge, so each chain takes the
  # free flop nearest its scan output as its last and the one nearest its
  # scan input as its first, and the rest of the tree order is cut into
  # slices between them.
  set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]
  set ends [dict create]
  set taken [dict create]
  foreach {kind port_name} {tail scan_out head scan_in} {
    for {set chain 0} {$chain < $chains} {incr chain} {
      set port [expr {$first_chain + $chain}]
      set items {}
      foreach flop $flops {
        if {![dict exists $taken [$flop getName]]} {
          lappend items [list $flop [$flop getLocation]]
        }
      }
      set flop [lindex [lindex $items [nearest_item $items [port_location [$block findBTerm "$port_name\[$port\]"]]]] 0]
      dict set taken [$flop getName] 1
      dict set ends $kind,$chain $flop
    }
  }
  set middle {}
  foreach flop $flops {
    if {![dict exists $taken [$flop getName]]} {
      lappend middle $flop
    }
  }

  # Stitch the chains, one slice each, in tree order
  # A link longer than 20 um is driven through a buffer beside its flop,
  # since the flop's output also drives its functional loads.
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set lengths {}
  set drivers 0
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {min($per_chain, [llength $flops] - $chain * $per_chain)}]
    set members [concat [list [dict get $ends head,$chain]] \
      [lrange $middle $start [expr {$start + $length - 3}]] [list [dict get $ends tail,$chain]]]
    set start [expr {$start + $length - 2}]
    set previous [lindex $heads $chain]
    set previous_flop ""
    foreach flop $members {
      if {$previous_flop ne ""} {
        lassign [$previous_flop getLocation] from_x from_y
        lassign [$flop getLocation] to_x to_y
        if {abs($from_x - $to_x) + abs($from_y - $to_y) > 20 * $unit} {
          incr drivers
          set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] scan_link_driver_$first_chain\_$drivers]
          $driver setLocation $from_x $from_y
          $driver setPlacementStatus PLACED
          set driven [odb::dbNet_create $block scan_link_driver_$first_chain\_${drivers}_net]
          [$driver findITerm A] connect $previous
          [$driver findITerm Y] connect $driven
          set previous $driven
        }
      }
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      set previous_flop $flop
    }
    lassign [lindex $tails $chain] scan_out tail
    if {$tail eq ""} {
      connect_scan_out $scan_out $previous
    } else {
      $tail disconnect
      $tail connect $previous
    }
    lappend lengths [llength $members]
  }
  if {$start != [llength $middle]} {
    utl::error FLW 203 "The chains took $start of [llength $middle] flops between their ends."
  }
  puts "Scan links over 20 um driven through a buffer: $drivers"

  puts "Stitched $chains chains again in clock tree order from scan_in\[$first_chain\], lengths $lengths"
  return $lengths
}

# Remove buffers that drive nothing
# Stitching the chains again leaves idle the repeaters that a repair put on
# the old chains' port wires. The timer's graph does not follow their
# removal, so the session after the tree stage removes them, before any
# timing.
proc remove_idle_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} {
        continue
      }
      set loads [llength [$out getBTerms]]
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        incr removed
        set again 1
      }
    }
  }
  puts "Idle buffers removed: $removed"
  return $removed
}
