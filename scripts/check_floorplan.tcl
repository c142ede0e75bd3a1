# Floorplan and scan target check

set block_name $::env(BLOCK)
set out $::env(OUT)
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$out/3_place.odb"}]
set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/lib/kit.tcl
source $flow_dir/$block_name/setup.tcl

# Set the plan's targets
set targets [dict create \
  lbc_port [dict create top_layer M6 start_utilization {0.49 0.55} placed_utilization 0.65 \
    scan_ports 4 west {rx_*} east {tx_*} \
    north {clk_core req_* rsp_* cfg_* rt_* ctl_* scan_* test_mode}] \
  lbc_top [dict create top_layer M7 supply_layers {M8 M9} placed_utilization 0.60 \
    scan_ports 20 west {rx*} east {tx* evt_*} \
    north {clk_core div_sync rst_n rst_axi_n axi_* rt_time* scan_* test_mode} \
    partition_orient {u_port0 MX u_port1 MX u_port2 R0 u_port3 R0} max_channel 12.0 \
    sram_orient R0 sram_channel 5.0]]
set target [dict get $targets $block_name]

set failures 0
proc result {status name detail} {
  global failures
  puts [format "%-12s %-18s %s" $status $name $detail]
  if {$status eq "FAIL"} {
    incr failures
  }
}

puts "Checking $odb against the floorplan and scan targets of $block_name"
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# Collect macros and standard cells
set macros {}
set srams {}
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    if {[string match fakeregfile* [$master getName]]} {
      lappend srams $inst
    }
  } elseif {[$master isCore] || [string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
    lappend cells $inst
  }
}

# Check utilization
set macro_area 0.0
foreach macro $macros {
  set box [$macro getBBox]
  set macro_area [expr {$macro_area + [$box getDX] * [$box getDY] / 1e6}]
}
set free_area [expr {[$core dx] * [$core dy] / 1e6 - $macro_area}]
set utilization [expr {$cell_area / $free_area}]
set limit [dict get $target placed_utilization]
result [expr {$utilization <= $limit ? "PASS" : "FAIL"}] utilization \
  [format "placed %.1f%% of the free core (limit %.0f%%)" [expr {100 * $utilization}] [expr {100 * $limit}]]
if {[dict exists $target start_utilization]} {
  lassign [dict get $target start_utilization] low high
  set start ""
  if {[file exists $out/reports/2_floorplan.cells.txt]} {
    set handle [open $out/reports/2_floorplan.cells.txt]
    regexp -line {^utilization_pct\s+(\S+)} [read $handle] -> start
    close $handle
  }
  if {$start eq ""} {
    result FAIL start_utilization "no floorplan report in $out/reports"
  } elseif {abs($target_utilization - 0.52) > 1e-6} {
    result FAIL start_utilization "the flow's target is $target_utilization, the plan's 0.52"
  } else {
    set ok [expr {$start / 100.0 >= $low && $start / 100.0 <= $high}]
    result [expr {$ok ? "PASS" : "FAIL"}] start_utilization \
      [format "%.1f%% at the floorplan, target 52%% (%.0f to %.0f%%)" $start [expr {100 * $low}] [expr {100 * $high}]]
  }
}

# Check keep-outs around the SRAMs and channels between partitions
if {[llength $srams] == 0} {
  result PASS keep_outs "no macro in this level, so no keep-out is needed"
} else {
  set channel [expr {int([dict get $target sram_channel] * 1000)}]
  set problems {}
  foreach sram $srams {
    set box [$sram getBBox]
    set halo_found 0
    set channel_found 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$area xMin] < [$box xMin] && [$area xMax] > [$box xMax] && [$area yMin] < [$box yMin] && [$area yMax] > [$box yMax] && ![$blockage isSoft]} {
        set halo_found 1
      }
      if {[$area xMax] <= [$box xMin] && [$box xMin] - [$area xMin] >= $channel && [$blockage isSoft]} {
        set channel_found 1
      }
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $sram && [$other_box xMax] <= [$box xMin] && [$box xMin] - [$other_box xMax] < $channel
          && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
        lappend problems "[$sram getName]: [$other getName] inside its pin channel"
      }
    }
    if {!$halo_found} {
      lappend problems "[$sram getName]: no hard halo"
    }
    if {!$channel_found} {
      lappend problems "[$sram getName]: no pin channel keep-out"
    }
  }
  foreach cell $cells {
    set cell_box [$cell getBBox]
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {![$blockage isSoft] && [$cell_box xMin] < [$area xMax] && [$area xMin] < [$cell_box xMax]
          && [$cell_box yMin] < [$area yMax] && [$area yMin] < [$cell_box yMax]} {
        lappend problems "[$cell getName] inside a hard halo"
        break
      }
    }
  }
  set partitions {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "lbc_port"} {
      lappend partitions [list $macro [[$macro getBBox] yMin] [[$macro getBBox] yMax]]
    }
  }
  set partitions [lsort -integer -index 1 $partitions]
  set widest 0.0
  for {set i 1} {$i < [llength $partitions]} {incr i} {
    set gap [expr {([lindex $partitions $i 1] - [lindex $partitions [expr {$i - 1}] 2]) / 1000.0}]
    if {$gap < 40.0} {
      set widest [expr {max($widest, $gap)}]
      if {$gap > [dict get $target max_channel] || $gap <= 0} {
        lappend problems [format "channel of %.2f um below %s" $gap [[lindex $partitions $i 0] getName]]
      }
    }
  }
  if {[llength $problems] == 0} {
    result PASS keep_outs [format "%d SRAMs with halo and %.1f um pin channel, partition channels up to %.2f um" \
      [llength $srams] [dict get $target sram_channel] $widest]
  } else {
    result FAIL keep_outs "[llength $problems] problems: [lrange $problems 0 4]"
  }
}

# Check pin sides in the level's own frame
set sides {}
set wrong {}
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  set expected ""
  foreach edge {west east north} {
    foreach pattern [dict get $target $edge] {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced $name
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set found inside
  if {[$box xMin] <= [$die xMin]} {
    set found west
  } elseif {[$box xMax] >= [$die xMax]} {
    set found east
  } elseif {[$box yMax] >= [$die yMax]} {
    set found north
  } elseif {[$box yMin] <= [$die yMin]} {
    set found south
  }
  dict incr sides $found
  if {$found ne $expected} {
    lappend wrong "$name ($found, expected [expr {$expected eq "" ? "no edge" : $expected}])"
  }
}
if {[llength $wrong] == 0 && [llength $unplaced] == 0} {
  result PASS pin_sides "pins per edge: $sides"
} else {
  result FAIL pin_sides "[llength $wrong] on a wrong edge, [llength $unplaced] unplaced: [lrange [concat $wrong $unplaced] 0 4]"
}

# Check macro orientation
if {[llength $macros] == 0} {
  result PASS orientation "no macro in this level"
} else {
  set wrong {}
  foreach macro $macros {
    set name [$macro getName]
    if {[[$macro getMaster] getName] eq "lbc_port"} {
      set expected [dict get [dict get $target partition_orient] $name]
    } else {
      set expected [dict get $target sram_orient]
    }
    if {[$macro getOrient] ne $expected} {
      lappend wrong "$name [$macro getOrient] (expected $expected)"
    }
  }
  if {[llength $wrong] == 0} {
    result PASS orientation "[llength $macros] macros: partitions 0 and 1 MX, 2 and 3 R0, SRAMs R0 with pins west"
  } else {
    result FAIL orientation "[llength $wrong] wrong: [lrange $wrong 0 4]"
  }
}

# Check the scan ports
set scan_in {}
set scan_out {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend scan_in $index
  }
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend scan_out $index
  }
}
set ports [dict get $target scan_ports]
if {[llength $scan_in] == $ports && [llength $scan_out] == $ports && $scan_chains * ($block_name eq "lbc_top" ? 5 : 1) == $ports} {
  result PASS scan_ports "$ports scan_in and $ports scan_out ports, $scan_chains chains stitched here"
} else {
  result FAIL scan_ports "[llength $scan_in] scan_in and [llength $scan_out] scan_out ports, flow stitches $scan_chains, target $ports"
}

# Trace each chain from its scan_in through SI and QN to its scan_out
# Port and repair buffers may stand between two links of a chain.
proc past_buffers {net} {
  while 1 {
    set buffer ""
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [$cell getName]]} {
        set buffer [$iterm getInst]
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
    }
    if {$buffer eq ""} {
      return $net
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set lengths {}
set problems {}
set visited 0
for {set chain $first_scan_chain} {$chain < $first_scan_chain + $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ended 0
  while {$length <= $scan_flops} {
    set next ""
    set net [past_buffers $net]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
      }
      break
    }
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {!$ended} {
    lappend problems "chain $chain does not reach scan_out\[$chain\]"
  }
  lappend lengths $length
  incr visited $length
}
set synchronizers {}
if {[file exists $out/1_synth.reset_sync]} {
  set handle [open $out/1_synth.reset_sync]
  set synchronizers [string trim [read $handle]]
  close $handle
}
foreach prefix $synchronizers {
  foreach inst [$block getInsts] {
    if {[string first "$prefix." [$inst getName]] == 0 && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend problems "reset synchronizer flop [$inst getName] is a scan flop"
    }
  }
}
if {$visited != $scan_flops} {
  lappend problems "$visited flops on the chains, $scan_flops scan flops"
}
if {[llength $problems] == 0} {
  result PASS chains "chains $first_scan_chain to [expr {$first_scan_chain + $scan_chains - 1}] stitched, lengths $lengths, [llength $synchronizers] reset synchronizers left out"
} else {
  result FAIL chains "[lrange $problems 0 4]"
}
if {$block_name eq "lbc_top"} {
  result "NOT CHECKED" chains "chains 0 to 15 run through the partitions and are traced in each partition's own check"
}

# Check routing layers
set top_layer [dict get $target top_layer]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set problems {}
if {$max_routing_layer ne $top_layer} {
  lappend problems "flow's top layer is $max_routing_layer"
}
set stored [$block getMaxRoutingLayer]
if {$stored != $top_level} {
  lappend problems "database's top routing level is $stored, not $top_level"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
        lappend problems "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set supply_layers [[$wire getTechLayer] getName] 1
      }
    }
  }
}
foreach layer [dict keys $supply_layers] {
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$block_name eq "lbc_port" && $level > $top_level} {
    lappend problems "supply wires on $layer"
  }
}
if {[dict exists $target supply_layers]} {
  foreach layer [dict get $target supply_layers] {
    if {![dict exists $supply_layers $layer]} {
      lappend problems "no supply mesh on $layer"
    }
  }
}
if {[llength $problems] == 0} {
  result PASS routing_layers "signals up to $top_layer, supplies on [lsort [dict keys $supply_layers]]"
} else {
  result FAIL routing_layers "[lrange $problems 0 4]"
}
result "NOT CHECKED" routed_wires "no signal is routed yet, so wire layers are judged after routing"

if {$failures > 0} {
  puts "check_floorplan: $failures targets missed"
  exit 1
}
puts "check_floorplan: every target met"
