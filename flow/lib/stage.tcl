# Stage helpers: loading, gates and reports

# Read the SDC and stop on any warning or error
# A pattern that matches nothing is only a warning in OpenSTA, and the
# flow must never run on a constraint that silently dropped out.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 101 "Reading $sdc failed: $message"
  }
  set problems [regexp -all -line {^\[(WARNING|ERROR) STA-[0-9]+\].*$} $log]
  if {$problems > 0} {
    utl::error FLW 102 "Reading $sdc gave $problems warnings or errors."
  }
  puts "Constraints read cleanly from $sdc"
}

# Read the constraints of mode shift with test_mode left free
# In mode shift the sign-off timer passes scan_clk through the clock gates
# whose test enable is held at 1, and this one does not, so here the
# registers behind the dividers and the register gates would be unclocked
# while the constraints measure the mean clock arrival that the port
# budgets refer to. In route-top7 the partition's rx_ budgets then referred
# to a clk_core register 11 ps later at FF than sign-off's reference, and
# the flow saw +4.3 ps of hold where sign-off found -6.6 ps. So the shift
# constraints are read with the case analysis on test_mode dropped, which
# clocks every register; the timer then also sees the bypass paths that
# test_mode would shut, which only adds paths.
proc read_shift_constraints {sdc} {
  rename ::set_case_analysis ::lbc_set_case_analysis
  proc ::set_case_analysis {value objects} {
    set kept {}
    foreach object $objects {
      if {[get_full_name $object] ne "test_mode"} {
        lappend kept $object
      }
    }
    if {[llength $kept]} {
      ::lbc_set_case_analysis $value $kept
    }
  }
  set failed [catch {read_constraints $sdc} message]
  rename ::set_case_analysis ""
  rename ::lbc_set_case_analysis ::set_case_analysis
  if {$failed} {
    error $message
  }
}

# Gate: every endpoint constrained, no loop, every clock defined
proc gate_constraints {} {
  if {![check_setup -verbose]} {
    utl::error FLW 103 "check_setup found unconstrained or unclocked logic."
  }
  puts "Gate passed: check_setup is clean"
}

# Gate: every macro placed, fixed, on the manufacturing grid, inside the core and apart
proc gate_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      utl::error FLW 104 "Macro $name is [$inst getPlacementStatus], not fixed."
    }
    set box [$inst getBBox]
    foreach value [list [$box xMin] [$box yMin]] {
      if {$value % $grid != 0} {
        utl::error FLW 105 "Macro $name is off the manufacturing grid."
      }
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      utl::error FLW 106 "Macro $name lies outside the die."
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::error FLW 107 "Macro $name overlaps [$other getName]."
      }
    }
    lappend macros $inst
  }
  puts "Gate passed: [llength $macros] macros fixed, on grid, inside the die and apart"
}

# Gate: every supply pin on its net and both grids connected
proc gate_supplies {} {
  global_connect
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 108 "$open supply pins are unconnected."
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message] || $message == 0} {
      utl::error FLW 109 "check_power_grid failed on $net: $message"
    }
  }
  puts "Gate passed: every supply pin connected, VDD and VSS grids whole"
}

# Worst slack per clock, setup at SS and hold at FF
proc report_slack_by_clock {file} {
  set report [open $file w]
  puts $report [format "%-12s %-6s %-6s %10s %10s" clock check corner wns_ps tns_ps]
  foreach {check delay corner} {setup max ss hold min ff} {
    foreach clock [lsort [sta::path_group_names]] {
      set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 -path_group [list $clock] -slack_max 1e30]
      if {[llength $paths] == 0} {
        continue
      }
      set worst 1e30
      set total 0.0
      foreach path $paths {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
          set total [expr {$total + $slack}]
        }
      }
      puts $report [format "%-12s %-6s %-6s %10.1f %10.1f" $clock $check $corner $worst $total]
    }
  }
  close $report
}

# Cell counts, flops, macros and threshold flavors
proc report_cells {file} {
  set block [ord::get_db_block]
  set counts [dict create cells 0 flops 0 scan_flops 0 macros 0 LVT 0 RVT 0 SLVT 0 area_um2 0.0 macro_area_um2 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      dict incr counts macros
      dict set counts macro_area_um2 [expr {[dict get $counts macro_area_um2] + $area}]
      continue
    }
    if {[$master getType] ne "CORE"} {
      continue
    }
    dict incr counts cells
    dict set counts area_um2 [expr {[dict get $counts area_um2] + $area}]
    if {[string match SDF* $name]} {
      dict incr counts scan_flops
      dict incr counts flops
    } elseif {[string match DFF* $name]} {
      dict incr counts flops
    }
    switch -glob $name {
      *_ASAP7_75t_L { dict incr counts LVT }
      *_ASAP7_75t_R { dict incr counts RVT }
      *_ASAP7_75t_SL { dict incr counts SLVT }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  dict set counts core_area_um2 $core_area
  dict set counts utilization_pct [expr {100.0 * ([dict get $counts area_um2] + [dict get $counts macro_area_um2]) / $core_area}]
  dict set counts slvt_pct [expr {[dict get $counts cells] ? 100.0 * [dict get $counts SLVT] / [dict get $counts cells] : 0.0}]
  set report [open $file w]
  dict for {key value} $counts {
    puts $report [format "%-16s %s" $key [expr {[string is integer $value] ? $value : [format %.2f $value]}]]
  }
  close $report
  return $counts
}

# Write the database and the stage's reports
proc save_stage {name} {
  global out
  file mkdir $out/reports
  write_db $out/$name.odb
  set counts [report_cells $out/reports/$name.cells.txt]
  puts "Stage $name: [dict get $counts cells] cells, [dict get $counts flops] flops ([dict get $counts scan_flops] scan), [dict get $counts macros] macros, utilization [format %.1f [dict get $counts utilization_pct]]%"
  if {[sta::network_is_linked]} {
    report_slack_by_clock $out/reports/$name.slack.txt
    report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $out/reports/$name.setup_paths.txt
    report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 > $out/reports/$name.hold_paths.txt
    puts [exec cat $out/reports/$name.slack.txt]
  }
}

# Hold repair
proc repair_hold {margin args} {
  repair_timing -hold -hold_margin $margin {*}$args
}

# Make the buffers of hold-critical input ports delay cells
# The placement stage buffers every input port with a BUFx2. Where the
# port's paths miss hold by less than the margin, that buffer becomes the
# smallest of the kit's delay cells HB1xp67 to HB4xp67 of its flavour that
# meets the margin, so the repair that follows needs no cell of its own
# there; HB4xp67 is the last try, and a delay cell that an earlier round
# chose grows from the next size. At FF, HB4xp67 gives about 40 ps into a
# small load, against 13 to 15 ps for BUFx2, at 1.4 times its area; in run
# route-top6 an input port that missed hold by 25 ps took three BUFx2. At
# SS the delay cells are about three times slower than at FF, against two
# times for BUFx2, so only a port whose paths have at least 500 ps of setup
# slack at FF changes: the rx_, rt_time and AXI inputs, whose budgets leave
# most of a period, and not the half-period boundary and scan inputs. Only
# a buffer that drives at most two pins changes, and no delay cell may give
# its output more than 100 ps of slew at the session's corner, since a
# delay cell drives weakly. The dont-use lists bar every xp cell, so no repair adds them.
# The caller estimates the parasitics again afterwards, since the timer's
# estimate does not follow a swap of masters.
proc slow_input_buffers {margin} {
  set block [ord::get_db_block]
  set swapped 0
  set tried 0
  set sizes [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} {
      continue
    }
    set inst [[lindex $loads 0] getInst]
    set first 1
    if {[regexp {^HB([1-4])xp67_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> size flavour]} {
      # A delay cell from an earlier round grows from the next size
      set first [expr {$size + 1}]
    } elseif {![regexp {^BUFx2_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> flavour]} {
      continue
    }
    if {$first > 4} {
      continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] > 3} {
      continue
    }
    set pin [get_pins [$inst getName]/Y]
    set slack [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack >= $margin || $setup eq "" || $setup < 500.0} {
      continue
    }
    incr tried
    set cell [get_cells [$inst getName]]
    set kept [get_property $cell ref_name]
    foreach size [lrange {1 2 3 4} [expr {$first - 1}] end] {
      replace_cell $cell [lindex [get_lib_cells */HB${size}xp67_ASAP7_75t_$flavour] 0]
      # A delay cell whose output slew passes 100 ps at this corner drives
      # too long a wire for it, and the last size that stayed under is kept.
      if {[get_property $pin slew_max] > 100.0} {
        replace_cell $cell [lindex [get_lib_cells */$kept] 0]
        break
      }
      set kept [get_property $cell ref_name]
      set slack [get_property $pin slack_min]
      if {$slack >= $margin} {
        break
      }
    }
    if {![string match HB* $kept]} {
      continue
    }
    set size [string index $kept 2]
    dict incr sizes HB${size}xp67
    incr swapped
  }
  puts "Input port buffers made delay cells for hold: $swapped below $margin ps with 500 ps of setup slack, by size [lsort -stride 2 $sizes]"
  return $swapped
}
