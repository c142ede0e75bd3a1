# Clock arrivals across the hierarchy

set skew_limit 100.0
set crossing_limit 50.0
set insertion_limit [dict create clk_core 595.0 clk_p2 714.0 clk_t2 714.0 clk_t4 714.0]
set clock_report $report_dir/clocks_$corner.txt
set report [open $clock_report w]

# Report a line on the console and in the clock report
proc note {text} {
  global report
  puts $text
  puts $report $text
}

# The four partitions' clk_p2 are judged as one clock
proc clock_group {clock} {
  return [expr {[string match clk_p2_* $clock] ? "clk_p2" : $clock}]
}

# Level of a pin: a partition copy or the top
proc pin_level {name} {
  return [expr {[regexp {^(u_port[0-3])/} $name -> level] ? $level : "top"}]
}

# Register and SRAM clock pins
set sinks [all_registers -edge_triggered -clock_pins]
foreach macro [get_cells -hierarchical * -filter "ref_name =~ fakeregfile_*"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[llength [get_property $pin clocks]] > 0} {
      lappend sinks $pin
    }
  }
}
set sram_count [llength [get_cells -hierarchical * -filter "ref_name =~ fakeregfile_*"]]
if {$sram_count != 12} {
  set clocks_failed 1
  note "$session: FAIL found $sram_count SRAM macros, not 12"
}

# Clock arrival at every sink, by clock
set arrival [dict create]
set members [dict create]
set unclocked {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend unclocked "$name ([llength $clocks] clocks)"
    continue
  }
  set clock [get_full_name [lindex $clocks 0]]
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    lappend unclocked "$name (arrival $value)"
    continue
  }
  dict set arrival $name $value
  dict lappend members [clock_group $clock] $value
  dict lappend members "[clock_group $clock] [pin_level $name]" $value
}
if {[llength $unclocked] > 0} {
  set clocks_failed 1
  note "$session: FAIL [llength $unclocked] register or SRAM clock pins have no single clock, first: [lrange $unclocked 0 4]"
}

# Skew and insertion per clock, then per level
note ""
note "Clock arrival at register and SRAM clock pins, $corner (ps)"
note [format "%-16s %7s %8s %8s %8s %8s %6s %10s %6s  %s" clock sinks min mean max skew limit insertion limit verdict]
foreach key [lsort [dict keys $members]] {
  set values [lsort -real [dict get $members $key]]
  set low [lindex $values 0]
  set high [lindex $values end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set skew [expr {$high - $low}]
  if {[llength $key] == 1} {
    set limit [dict get $insertion_limit $key]
    set verdict [expr {$skew <= $skew_limit && $high <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      set clocks_failed 1
    }
    note [format "%-16s %7d %8.1f %8.1f %8.1f %8.1f %6.0f %10.1f %6.0f  %s" $key [llength $values] $low $mean $high $skew $skew_limit $high $limit $verdict]
  } else {
    note [format "%-16s %7d %8.1f %8.1f %8.1f %8.1f %6s %10.1f %6s" "  [lindex $key 1]" [llength $values] $low $mean $high $skew "" $high ""]
  }
}
foreach group {clk_core clk_p2 clk_t2 clk_t4} {
  if {![dict exists $members $group]} {
    set clocks_failed 1
    note "$session: FAIL no register or SRAM clock pin is clocked by $group"
  }
}

# Clock pin of the register or SRAM that launches a path
proc launch_clock_pin {pin clock} {
  global arrival
  if {[dict exists $arrival [get_full_name $pin]]} {
    return [get_full_name $pin]
  }
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    if {[dict exists $arrival [get_full_name $candidate]] && $clock in [get_property $candidate clocks]} {
      return [get_full_name $candidate]
    }
  }
  return ""
}

# Register pairs at both ends of every path between two clocks
# Every startpoint of each endpoint is taken, not only the worst one.
set pairs [dict create]
set port_paths 0
set unmatched {}
foreach from $clock_names {
  foreach to $clock_names {
    if {$from eq $to} {
      continue
    }
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                 -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint -slack_max 1e30]

    # Copy the path ends out first, because later queries can free them.
    set ends {}
    foreach path $paths {
      set start_pin [get_property $path startpoint]
      set end_pin [get_property $path endpoint]
      if {[get_property $start_pin is_port] || [get_property $end_pin is_port]} {
        incr port_paths
        continue
      }
      # A clock gate's enable is captured at the gate's own clock pin.
      set end_clock_pin [get_property $path endpoint_clock_pin]
      lappend ends [list [get_full_name $start_pin] [get_full_name $end_pin] [name_of $end_clock_pin]]
    }
    if {[llength $paths] > 0} {
      puts "$session: [llength $paths] paths from $from to $to"
    }

    foreach end_entry $ends {
      lassign $end_entry start_name end_name end
      set start [launch_clock_pin [get_pins $start_name] [get_clocks $from]]
      if {$start eq "" || $end eq "-"} {
        lappend unmatched "$start_name -> $end_name"
        continue
      }
      if {![dict exists $arrival $end]} {
        dict set arrival $end [get_property [get_pins $end] arrival_max_rise]
      }
      set key "[clock_group $from] [clock_group $to]"
      dict set pairs $key [list $start $end] [expr {[dict get $arrival $start] - [dict get $arrival $end]}]
    }
  }
}
if {[llength $unmatched] > 0} {
  set clocks_failed 1
  note "$session: FAIL [llength $unmatched] crossing paths have no clock pin at one end, first: [lrange $unmatched 0 2]"
}

# Arrival difference at both ends of each crossing
# Positive means the launching register's clock arrives later.
note ""
note "Clock arrival difference across 2:1 and 4:1 paths, launch minus capture, $corner (ps)"
note [format "%-8s %-8s %-8s %7s %8s %8s %6s  %s" from to level pairs min max limit verdict]
set all_pairs {}
set expected {{clk_p2 clk_core} {clk_core clk_p2} {clk_t2 clk_core} {clk_core clk_t2} {clk_t4 clk_core} {clk_core clk_t4}}
foreach key [lsort -unique [concat $expected [dict keys $pairs]]] {
  if {![dict exists $pairs $key]} {
    if {$key in $expected} {
      set clocks_failed 1
      note [format "%-8s %-8s %-8s %7d %8s %8s %6.0f  %s" {*}$key all 0 "" "" $crossing_limit "FAIL (no path found)"]
    }
    continue
  }
  set by_level [dict create]
  dict for {pair difference} [dict get $pairs $key] {
    lappend all_pairs [list [expr {abs($difference)}] $difference {*}$key {*}$pair]
    dict lappend by_level all $difference
    dict lappend by_level [pin_level [lindex $pair 1]] $difference
  }
  foreach level [lsort [dict keys $by_level]] {
    set values [lsort -real [dict get $by_level $level]]
    set low [lindex $values 0]
    set high [lindex $values end]
    if {$level eq "all"} {
      set verdict [expr {max(abs($low), abs($high)) <= $crossing_limit ? "PASS" : "FAIL"}]
      if {$verdict eq "FAIL"} {
        set clocks_failed 1
      }
      note [format "%-8s %-8s %-8s %7d %8.1f %8.1f %6.0f  %s" {*}$key $level [llength $values] $low $high $crossing_limit $verdict]
    } else {
      note [format "%-8s %-8s %-8s %7d %8.1f %8.1f" "" "" $level [llength $values] $low $high]
    }
  }
}
note "$port_paths paths between a port and a register on different clocks are left to the port budgets"

# Worst pairs
note ""
note "Worst crossing pairs, $corner (ps)"
foreach entry [lrange [lsort -real -decreasing -index 0 $all_pairs] 0 14] {
  lassign $entry magnitude difference from to start end
  note [format "  %8.1f  %-8s %-50s %8.1f  ->  %-8s %-50s %8.1f" $difference $from $start [dict get $arrival $start] $to $end [dict get $arrival $end]]
}

close $report
if {$clocks_failed} {
  puts "FLAT CLOCKS FAIL $session$suffix"
} else {
  puts "FLAT CLOCKS PASS $session$suffix"
}
puts "$session: clock report in $clock_report"
