# Clock and slack report at one corner

set block $::env(BLOCK)
set out $::env(OUT)
set stage $::env(STAGE)
set corner $::env(CORNER)
set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/$block/setup.tcl
set_thread_count $::env(THREADS)

# Read the level at this corner alone
# With two corners loaded, a generated clock's latency mixes them.
read_kit $vts [list $corner] $macro_lefs $macro_libs
read_db $out/$stage.odb
set ::clock_tree_built 1
read_constraints $sdc
set_kit_rc
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "extracted"} {
  # The timer sees extracted parasitics only once they are read back.
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $out/${stage}_$corner.spef
  read_spef $out/${stage}_$corner.spef
} elseif {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
puts "Reporting $stage of $block at $corner"

# Insertion delay inside each hardened block, from its timing view
# The view gives its clock pin's latency as a max_clock_tree_path arc.
proc block_insertion {lib_file} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> delay]} {
    utl::error FLW 501 "No clock tree path in $lib_file."
  }
  return $delay
}

# Clock arrival at every register and SRAM clock pin, grouped by clock
proc clock_pin_arrivals {} {
  set arrivals [dict create]
  set pins [all_registers -edge_triggered -clock_pins]
  foreach inst [macro_insts fakeregfile*] {
    lappend pins {*}[clocked_inputs $inst]
  }
  foreach pin $pins {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1} {
      dict lappend arrivals [get_full_name [lindex $clocks 0]] [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
  }
  return $arrivals
}

# Macro instances whose master matches a pattern
proc macro_insts {pattern} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
      lappend insts [$inst getName]
    }
  }
  return $insts
}

# Input pins of an instance that a clock reaches
proc clocked_inputs {inst} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == input"] {
    if {[llength [get_property $pin clocks]] > 0} {
      lappend pins $pin
    }
  }
  return $pins
}

# Clock pin of the register that holds a path's start or end
proc register_clock_pin {pin} {
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    if {[get_property $candidate is_register_clock]} {
      return [get_full_name $candidate]
    }
  }
  return ""
}

# Clock arrival at a register, or at a partition's registers behind its
# clock pin
proc register_arrival {pin} {
  global partition_insertion
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {[get_property [get_cells -of_objects [get_pins $pin]] ref_name] eq "lbc_port"} {
    set arrival [expr {$arrival + $partition_insertion}]
  }
  return $arrival
}

# Register pairs at both ends of every path between two clocks
proc crossing_pairs {from_clock to_clock} {
  set pairs {}
  foreach path [find_timing_paths -from [get_clocks $from_clock] -to [get_clocks $to_clock] -path_delay max \
                  -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint -slack_max 1e30] {
    set start [register_clock_pin [get_property $path startpoint]]
    set end [register_clock_pin [get_property $path endpoint]]
    if {$start ne "" && $end ne ""} {
      lappend pairs [list $start $end]
    }
  }
  return [lsort -unique $pairs]
}

# Worst and total slack per clock at this corner
set report [open $out/reports/$stage.slack_$corner.txt w]
puts $report [format "%-12s %-6s %-6s %10s %10s %8s" clock check corner wns_ps tns_ps failing]
foreach {check delay} {setup max hold min} {
  foreach clock [lsort [sta::path_group_names]] {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -path_group [list $clock] -slack_max 1e30]
    if {[llength $paths] == 0} {
      continue
    }
    set worst 1e30
    set total 0.0
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    puts $report [format "%-12s %-6s %-6s %10.1f %10.1f %8d" $clock $check $corner $worst $total $failing]
  }
}
close $report
puts [exec cat $out/reports/$stage.slack_$corner.txt]

# Skew and insertion per clock over the register and SRAM clock pins
set arrivals [clock_pin_arrivals]
set report [open $out/reports/$stage.clocks_$corner.txt w]
puts $report [format "%-10s %7s %9s %9s %9s %9s" clock sinks min_ps mean_ps max_ps skew_ps]
dict for {clock pins} $arrivals {
  set values {}
  foreach pin $pins {
    lappend values [lindex $pin 1]
  }
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $report [format "%-10s %7d %9.1f %9.1f %9.1f %9.1f" $clock [llength $values] \
    [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}

# Arrival at each partition's registers, its clock pin's arrival plus the
# insertion delay that its view gives
set partitions [macro_insts lbc_port]
set partition_insertion 0.0
if {[llength $partitions] > 0} {
  set insertion [block_insertion $partition_views/lbc_port_[string toupper $corner].lib]
  set partition_insertion $insertion
  puts $report ""
  puts $report [format "%-10s %-18s %9s %12s %12s" block pin pin_ps insertion_ps registers_ps]
  foreach partition $partitions {
    foreach pin [clocked_inputs $partition] {
      set arrival [get_property $pin arrival_max_rise]
      puts $report [format "%-10s %-18s %9.1f %12.1f %12.1f" $partition [get_full_name $pin] $arrival $insertion [expr {$arrival + $insertion}]]
    }
  }
}

# Clock arrival difference between the two ends of every crossing path
# Positive means the launching register's clock arrives later.
puts $report ""
puts $report [format "%-10s %-10s %7s %9s  %s" from to pairs worst_ps "worst pair"]
set clocks [lsort [dict keys $arrivals]]
foreach from $clocks {
  foreach to $clocks {
    if {$from eq $to} {
      continue
    }
    set pairs [crossing_pairs $from $to]
    if {[llength $pairs] == 0} {
      continue
    }
    set worst 0.0
    set worst_pair ""
    foreach pair $pairs {
      lassign $pair start end
      set difference [expr {[register_arrival $start] - [register_arrival $end]}]
      if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_pair $pair
      }
    }
    puts $report [format "%-10s %-10s %7d %9.1f  %s" $from $to [llength $pairs] $worst $worst_pair]
  }
}
close $report
puts [exec cat $out/reports/$stage.clocks_$corner.txt]
