# ECO round on the routed level: one corner, one kind of repair
#
# Reads the routed database and the parasitics that extraction wrote for
# the routed level at this corner (SPEF), repairs setup (with slew and
# capacitance), hold, or in a last round slew, capacitance and setup again
# without removing buffers, places the new and resized cells, destroys the
# wires of every net whose pins moved, and routes those nets again globally.
# With ROUTE=1 it then routes in detail, which redoes the whole level's
# detailed routing, so the rounds before the last leave that to it.
# Extraction runs in a session of its own, since it drops the router's
# patches from the database in memory. Nets that an earlier round changed
# keep the parasitics of their routed form until the last round's detailed
# route.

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
# In mode shift the constraints are read with test_mode free, so that the
# registers behind the dividers and the register file's gates are clocked
# (read_shift_constraints). Sign-off times them, and with test_mode held
# here a round missed hold misses of up to 6.9 ps from the AXI inputs to
# clk_t2 registers (route-top3).
if {[info exists ::env(MODE)] && $::env(MODE) eq "shift"} {
  read_shift_constraints $sdc
} else {
  read_constraints $sdc
}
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

# Setup margin of the setup repairs
# The top repairs setup to 10 ps on its extraction: with 0 ps, its last
# round left +0.5 ps and sign-off +0.4 ps in route-top7, against the
# +8.1 ps of release 1.0 that later releases must keep.
set setup_margin [expr {$block eq "lbc_top" ? 10 : 0}]

# Repair
global_route -start_incremental
# A level's own repairs come first (flow/BLOCK/eco_repair.tcl), with the
# round's corner, mode and kind of repair in scope.
if {[file exists $flow_dir/$block/eco_repair.tcl]} {
  source $flow_dir/$block/eco_repair.tcl
}
if {$repair in {setup last}} {
  # The test controls are released from case analysis for the slew repair,
  # as in the placement stage.
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
if {$repair eq "setup"} {
  if {[llength [info procs allow_setup_vts]]} {
    allow_setup_vts
  }
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
} elseif {$repair eq "hold"} {
  # These rounds read the extracted parasitics of the routed level, and
  # only the nets that a round touches change in its detailed route: in
  # run route-top6 the last hold round at FF repaired 4 endpoints below
  # 5 ps, and sign-off then found +5.2 ps (func) and +4.2 ps (shift) at
  # worst at FF. 2 ps covers that change. Two cases keep 3 ps more, 5 ps:
  # - mode shift, where the port budgets refer to the register nearest the
  #   mean clock arrival at every corner, which sign-off picks over three
  #   corners and a session of one corner here over one: in route-top7 the
  #   partition's was 2.7 ps earlier at FF in sign-off;
  # - the top, whose paths into the partitions flat timing finds worse than
  #   the top's sessions with the partitions as timing views: in route-top7
  #   -1.1 ps flat at FF against +1.8 ps in the top's sign-off.
  set hold_margin [expr {$block eq "lbc_top" || ([info exists ::env(MODE)] && $::env(MODE) eq "shift") ? 5 : 2}]
  repair_hold $hold_margin
} elseif {$repair ne "last"} {
  utl::error FLW 801 "Unknown repair '$repair'."
}

# Upsize the drivers of slow pins
# repair_design judges slew on the extracted parasitics but estimates its
# fixes without them, and left 7 pins up to 365 ps against 320 ps, on nets
# from one buffer to three partitions' pins. It also leaves clock nets
# alone, while sign-off holds clock pins to 60 ps at the typical corner,
# where the slew is about 0.9 times that at SS. A buffer or inverter that
# drives a pin over its limit at SS moves one size up. So does a logic cell
# or register, to the next whole size of its family and flavour: left
# alone, an OR3x1 drove an OA21 input at 320.3 ps against 320 in sign-off
# (route-top5).
proc next_whole_size {master_name} {
  if {![regexp {^([A-Z][A-Za-z0-9]*?)x([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> base size flavour]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^${base}x(\[0-9\]+)_${flavour}\$" [$master getName] -> other]
          && $other > $size && ($best eq "" || $other < $best_size)} {
        set best [$master getName]
        set best_size $other
      }
    }
  }
  return $best
}
proc upsize_slow_drivers {pins limit_ps} {
  set sizes(BUF) {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12 BUFx16f BUFx24}
  set sizes(INV) {INVx1 INVx2 INVx3 INVx4 INVx6 INVx8 INVx11 INVx13}
  set drivers [dict create]
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit_ps} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1} {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_cells -of_objects $driver]
    }
  }
  set upsized 0
  dict for {name cell} $drivers {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      puts "Slow pin driven by $name, which is no cell"
      continue
    }
    if {![regexp {^((BUF|INV)x[0-9a-z]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> size family flavour]} {
      set larger [next_whole_size [[$inst getMaster] getName]]
      if {$larger eq ""} {
        puts "Slow pin driven by $name, which has no larger size here"
        continue
      }
      puts "Slow pin driven by $name: [[$inst getMaster] getName] to $larger"
      $inst setPlacementStatus PLACED
      $inst swapMaster [[ord::get_db] findMaster $larger]
      incr upsized
      continue
    }
    set index [lsearch $sizes($family) $size]
    if {$index < 0 || $index == [llength $sizes($family)] - 1} {
      puts "Slow pin driven by $name, which has no larger size here"
      continue
    }
    $inst setPlacementStatus PLACED
    $inst swapMaster [[ord::get_db] findMaster [lindex $sizes($family) $index+1]_$flavour]
    incr upsized
  }
  return $upsized
}
if {$repair eq "last"} {
  set clock_pins [get_pins -hierarchical */CLK]
  set data_pins [get_pins -hierarchical -filter "direction == input"]
  set data_limit [expr {0.9 * $::env(DATA_SLEW_PS)}]
  puts "Drivers upsized for data pins over $data_limit ps: [upsize_slow_drivers $data_pins $data_limit]"

  # Give a far clock pin a leaf buffer of its own
  # A register beside partition 1 hung on an inner node of the core band's
  # tree, 80 um away, at 69 ps at the typical corner. A slow clock pin more
  # than 20 um from the tree buffer that drives it gets a buffer beside it;
  # a nearer one gets a larger driver. A register file gate's registers
  # keep their gate.
  set near_pins {}
  set leaves 0
  foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::env(CLOCK_SLEW_PS)} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set sink [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set source [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    lassign [$sink getLocation] sink_x sink_y
    lassign [$source getLocation] source_x source_y
    if {abs($sink_x - $source_x) + abs($sink_y - $source_y) <= 20000 || ![string match BUF* [[$source getMaster] getName]]} {
      lappend near_pins $pin
      continue
    }
    incr leaves
    set leaf_name clk_leaf_eco_$leaves
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $pin] -location [list [expr {$sink_x / 1000.0}] [expr {$sink_y / 1000.0}]] \
      -buffer_name $leaf_name -net_name ${leaf_name}_net
    set leaf_driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    [sta::sta_to_db_net [get_nets -of_objects $pin]] setSigType CLOCK
    puts "Leaf [get_full_name [get_cells -of_objects $leaf_driver]] for [get_full_name $pin] at [format %.1f $slew] ps"
  }
  puts "Leaf buffers added beside far clock pins over $::env(CLOCK_SLEW_PS) ps: $leaves"
  puts "Clock buffers upsized for clock pins over $::env(CLOCK_SLEW_PS) ps: [upsize_slow_drivers $near_pins $::env(CLOCK_SLEW_PS)]"

  # Repair setup once more, keeping the hold round's buffers
  # The hold round reads the fast corner alone: with the slow one loaded
  # too, the divided clocks' mixed latencies showed hold misses of 162 ps
  # that a single corner does not have. So setup is repaired after it.
  if {[llength [info procs allow_setup_vts]]} {
    allow_setup_vts
  }
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
}
detailed_placement
check_placement -verbose
foreach inst [$block_db getInsts] {
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    $inst setPlacementStatus FIRM
  }
}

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
# An earlier round may have left nets for this round's detailed route.
set unrouted 0
foreach net [$block_db getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {$::env(ROUTE) && $unrouted == 0} {
  puts "ECO $repair at $corner: every net is routed, so no detailed route"
} elseif {$::env(ROUTE)} {
  puts "ECO $repair at $corner: $unrouted nets to route in detail"
  set route_limit [expr {[info exists ::env(ROUTE_ITERATIONS)] ? [list -droute_end_iter $::env(ROUTE_ITERATIONS)] : {}}]

  # Route, clearing the nets of pins left without access
  # The router can stop on a pin without an access point (DRT-1231) on a
  # net that no repair touched, beside a new cell. Routing again in the same
  # session left 217 shorts between wires that it no longer changed, so the
  # round notes the pin and exits with status 3, and the flow runs the round
  # again from its input, destroying the wires of every noted pin's net too.
  set clear_file $out/reports/$::env(OUTPUT).clear_$repair.txt
  if {[file exists $clear_file]} {
    set handle [open $clear_file]
    foreach line [split [string trim [read $handle]] "\n"] {
      lassign $line inst_name pin_name
      set net [[[$block_db findInst $inst_name] findITerm $pin_name] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "ECO $repair at $corner: net [$net getName] of $inst_name/$pin_name cleared for access"
    }
    close $handle
  }
  set route_log $out/reports/$::env(OUTPUT).route_$repair.log
  set route_command [list detailed_route -output_drc $out/reports/$::env(OUTPUT).drc.rpt -verbose 1 {*}$route_limit]
  if {[catch {tee -file $route_log $route_command} message]} {
    set handle [open $route_log]
    set text [read $handle]
    close $handle
    if {![regexp {Pin (\S+)/(\S+) does not have access point} $text -> inst_name pin_name]} {
      error $message
    }
    set handle [open $clear_file a]
    puts $handle [list $inst_name $pin_name]
    close $handle
    puts "ECO $repair at $corner: no access point at $inst_name/$pin_name, the round must run again"
    exit 3
  }

  # Fill the rows again, as the route stage does
  filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
    FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  check_placement -verbose
  global_connect
}

write_db $out/$::env(OUTPUT).odb
