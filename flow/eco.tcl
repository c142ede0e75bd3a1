# ECO round on the routed level: one corner, one kind of repair
#
# Reads the routed database and the parasitics that extraction wrote for
# the routed level at this corner (SPEF), repairs setup (with slew and
# capacitance) or hold, places the new and resized cells, destroys the wires
# of every net whose pins moved, and routes those nets again globally. With
# ROUTE=1 it then routes in detail, which redoes the whole level's detailed
# routing, so the rounds before the last leave that to it. Extraction runs
# in a session of its own, since it drops the router's patches from the
# database in memory. Nets that an earlier round changed keep the parasitics
# of their routed form until the last round's detailed route.

set block $::env(BLOCK)
set out $::env(OUT)
set corner $::env(CORNER)
set repair $::env(REPAIR)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/$block/setup.tcl
set_thread_count $::env(THREADS)

# Read the routed level at this corner alone
read_kit $vts [list $corner] $macro_lefs $macro_libs
read_db $out/$::env(INPUT).odb
set ::clock_tree_built 1
if {[info exists ::env(MODE)]} {
  set sdc constraints/$block.$::env(MODE).sdc
}
read_constraints $sdc
set_dont_use $dont_use
set_kit_rc
read_spef $out/$::env(SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Routing settings as in the global route stage
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set grt_options {}
if {[file exists $flow_dir/$block/route.tcl]} {
  source $flow_dir/$block/route.tcl
}

# Note every cell's master and place
remove_fillers
set block_db [ord::get_db_block]
set before [dict create]
foreach inst [$block_db getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Cut supply straps back from the partitions' M5 pins
# In the channel between ports 0 and 1 the top's M5 VSS straps run up to
# 0.153 um short of partition 0, where they meet an M6 strap. Where one abuts
# a partition pin in x, that pin's wire can neither come down M5 nor land a
# via beside the strap's end, and detailed routing left 21 violations there.
# Each such strap end is cut back to 1.09 um from the partition's edge, with
# the vias on the piece that goes; the rows and the M6 strap there stay
# joined through the other straps, 5.4 um apart.
if {$repair eq "setup"} {
  set m5 [[ord::get_db_tech] findLayer M5]
  set pins {}
  foreach inst [$block_db getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] eq $m5} {
            set box [$iterm getBBox]
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
  }
  # Find the strap ends first, then cut them
  set cuts {}
  foreach supply {VDD VSS} {
    foreach swire [[$block_db findNet $supply] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m5} {
          continue
        }
        foreach pin $pins {
          lassign $pin pin_x1 pin_y1 pin_x2 pin_y2
          if {[$box xMax] < $pin_x1 - 100 || [$box xMin] > $pin_x2 + 100} {
            continue
          }
          set below [expr {$pin_y1 - [$box yMax]}]
          set above [expr {[$box yMin] - $pin_y2}]
          if {$below >= 0 && $below <= 300} {
            lappend cuts [list $swire $box [$box yMin] [expr {$pin_y1 - 1090}] [$box yMax]]
            break
          } elseif {$above >= 0 && $above <= 300} {
            lappend cuts [list $swire $box [expr {$pin_y2 + 1090}] [$box yMax] [$box yMin]]
            break
          }
        }
      }
    }
  }
  foreach cut $cuts {
    lassign $cut swire box keep_y1 keep_y2 end_y
    set x1 [$box xMin]
    set x2 [$box xMax]
    set gone_y1 [expr {min($end_y, $keep_y1 == [$box yMin] ? $keep_y2 : $keep_y1)}]
    set gone_y2 [expr {max($end_y, $keep_y1 == [$box yMin] ? $keep_y2 : $keep_y1)}]
    foreach via [$swire getWires] {
      if {[$via isVia] && [$via xMin] >= $x1 && [$via xMax] <= $x2 \
          && [$via yMin] >= $gone_y1 && [$via yMax] <= $gone_y2} {
        odb::dbSBox_destroy $via
      }
    }
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $m5 $x1 $keep_y1 $x2 $keep_y2 STRIPE
  }
  puts "Supply straps cut back from partition pins: [llength $cuts]"
}

# Route the hand-built clock trunks at default width
# At double width their vias left RECTONLY violations on M4 to M6 (about
# 100 of the 116 that the router left); double spacing stays.
set trunk_rule [$block_db findNonDefaultRule clock_trunk]
if {$trunk_rule ne "NULL"} {
  set spacing_rule [$block_db findNonDefaultRule clock_trunk_spacing]
  if {$spacing_rule eq "NULL"} {
    create_ndr -name clock_trunk_spacing -spacing {M4:M7 *2}
    set spacing_rule [$block_db findNonDefaultRule clock_trunk_spacing]
  }
  set trunks 0
  foreach net [$block_db getNets] {
    if {[$net getNonDefaultRule] eq $trunk_rule} {
      $net setNonDefaultRule $spacing_rule
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr trunks
    }
  }
  puts "Clock trunks at default width: $trunks"
}

# Repair
global_route -start_incremental
if {$repair eq "setup"} {
  # The test controls are released from case analysis for the slew repair,
  # as in the placement stage.
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin 0 -repair_tns 100
} elseif {$repair eq "hold"} {
  repair_timing -hold -hold_margin 5
} else {
  utl::error FLW 801 "Unknown repair '$repair'."
}
detailed_placement
check_placement -verbose

# Destroy the wires of every net on a new, moved or resized cell
set touched [dict create]
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO $repair at $corner: [dict size $touched] nets touched, $destroyed wires destroyed"

# Route the touched nets again
# The global route admits M8 at no capacity, so that M7 stays open over the
# partitions; detailed routing keeps to the level's own layers.
global_route -end_incremental -allow_congestion
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
if {$::env(ROUTE)} {
  set route_limit [expr {[info exists ::env(ROUTE_ITERATIONS)] ? [list -droute_end_iter $::env(ROUTE_ITERATIONS)] : {}}]
  detailed_route -output_drc $out/reports/$::env(OUTPUT).drc.rpt -verbose 1 {*}$route_limit

  # Fill the rows again, as the route stage does
  filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
    FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  check_placement -verbose
  global_connect
}

write_db $out/$::env(OUTPUT).odb
