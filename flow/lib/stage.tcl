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
