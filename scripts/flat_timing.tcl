# Flat timing across the hierarchy

set mode $::env(MODE)
set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
set session "flat $mode $corner"
set script_dir [file normalize [file dirname [info script]]]
set flow_dir [file normalize $script_dir/../flow]
sta::set_thread_count $::env(THREADS)
file mkdir $report_dir
puts "$session: starting with [sta::thread_count] threads"

# Stop the session with a failed verdict
proc stop {message} {
  global session
  puts "$session: FAIL $message"
  puts "FLAT TIMING FAIL $session"
  exit 1
}

# Run a command and return what it printed
proc capture {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    stop "$command: $message"
  }
  return $text
}

# Name of a design object, or a dash for none
proc name_of {object} {
  return [expr {$object eq "" || $object eq "NULL" ? "-" : [get_full_name $object]}]
}

# Check the inputs
# SDC names other constraints than the mode's own, for the self tests.
set sdc [file normalize $script_dir/../constraints/lbc_flat.$mode.sdc]
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  set sdc [file normalize $::env(SDC)]
}
set inputs [dict create \
  top_netlist $::env(TOP_NETLIST) port_netlist $::env(PORT_NETLIST) \
  top_spef $::env(TOP_SPEF) port_spef $::env(PORT_SPEF) sdc $sdc]
dict for {name path} $inputs {
  if {![file readable $path] || [file size $path] == 0} {
    stop "$name $path is missing or empty"
  }
  puts "$session: $name $path"
}
if {$corner ni {ss ff}} {
  stop "unknown corner $corner"
}
set estimated [expr {[info exists ::env(TOP_ESTIMATED)] && $::env(TOP_ESTIMATED) eq "1"}]
if {$estimated} {
  puts "$session: note: the top's parasitics are estimated from placement, so every figure is a development estimate"
}

# Read this corner's Liberty for both levels
# The SRAM macros have one typical view, read at every corner.
# The top's settings name the partition's views after the folder in out,
# which this session never reads.
source $flow_dir/lib/kit.tcl
set flavors {}
set sram_libs {}
set out [file dirname $::env(TOP_NETLIST)]
foreach block {lbc_port lbc_top} {
  source $flow_dir/$block/setup.tcl
  set flavors [lsort -unique [concat $flavors $vts]]
  foreach lib $macro_libs {
    if {[string match *fakeregfile_* [file tail $lib]]} {
      lappend sram_libs $lib
    }
  }
}
define_corners $corner
foreach lib [concat [kit_liberty [string toupper $corner] $flavors] [lsort -unique $sram_libs]] {
  if {![file readable $lib]} {
    stop "Liberty $lib is missing"
  }
  read_liberty -corner $corner $lib
}
puts "$session: read [llength [get_libs *]] libraries, flavors $flavors"

# Link the top over the partition's netlist
# Fill and tap cells have no Liberty and become empty black boxes. Any
# other warning, such as a pin that the partition lacks, stops the session.
set link_log [capture {
  read_verilog [dict get $inputs port_netlist]
  read_verilog [dict get $inputs top_netlist]
  link_design lbc_top
}]
set link_problems 0
foreach line [split $link_log "\n"] {
  if {![regexp {^(Warning|Error)} $line]} {
    continue
  }
  if {[regexp {module (\S+) not found\. Creating black box} $line -> master]
      && ([string match TAPCELL_* $master] || [string match FILLER* $master] || [string match DECAP* $master])} {
    continue
  }
  incr link_problems
  if {$link_problems <= 10} {
    puts $line
  }
}
if {$link_problems > 0} {
  stop "linking gave $link_problems warnings or errors"
}
foreach port {0 1 2 3} {
  set instance [get_cells -quiet u_port$port]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne "lbc_port" || ![get_property $instance is_hierarchical]} {
    stop "u_port$port is not linked to the partition's netlist"
  }
}

# Refuse black boxes other than fill and taps
set cells [get_cells -hierarchical *]
set masters [dict create]
foreach cell $cells {
  if {![get_property $cell is_hierarchical]} {
    dict incr masters [get_property $cell ref_name]
  }
}
set leaf_count 0
dict for {master count} $masters {
  incr leaf_count $count
  if {[llength [get_lib_cells -quiet */$master]] == 0 && ![string match {TAPCELL_*} $master] \
        && ![string match {FILLER*} $master] && ![string match {DECAP*} $master]} {
    stop "$count instances of $master have no Liberty cell"
  }
}
puts "$session: linked lbc_top with [format %d $leaf_count] leaf cells"

# Read the top's parasitics, then the partition's once per copy
set spef_log [capture {
  read_spef [dict get $inputs top_spef]
  foreach port {0 1 2 3} {
    read_spef -path u_port$port [dict get $inputs port_spef]
  }
}]
set spef_problems [regexp -all -line {^(Warning|Error).*$} $spef_log]
if {$spef_problems > 0} {
  puts [join [lrange [split [string trim $spef_log] "\n"] 0 9] "\n"]
  stop "reading the parasitics gave $spef_problems warnings or errors"
}

# Check that every driven net is annotated
# Drivers without loads (tie cells, dummy clock loads, unused inputs) need no
# parasitics and are passed.
set annotation [capture {report_parasitic_annotation -report_unannotated}]
set handle [open $report_dir/${mode}_$corner.annotation.txt w]
puts $handle $annotation
close $handle
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "the parasitic annotation report could not be parsed"
}
set loaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    set own_pins 1
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
    set own_pins 0
  } else {
    stop "unannotated driver $name not found in the design"
  }
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > $own_pins} {
    incr loaded
    if {$loaded <= 10} {
      puts "$session: unannotated driver with loads: $name"
    }
  }
}
puts "$session: $unannotated drivers without parasitics, $loaded of them with loads, $partial partially annotated"
if {$loaded > 0 || $partial > 0} {
  stop "parasitics are missing on $loaded loaded drivers and partial on $partial"
}

# Read the constraints and stop on any warning
set ::clock_tree_built 1
set sdc_log [capture {read_sdc [dict get $inputs sdc]}]
puts -nonewline $sdc_log
set problems [regexp -all -line {^(Warning|Error).*$} $sdc_log]
if {$problems > 0} {
  stop "reading the constraints gave $problems warnings or errors"
}
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_full_name $clock]
}
puts "$session: constraints read cleanly, clocks [lsort $clock_names]"

# Check that every endpoint is constrained
set setup_log [capture {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}]
set handle [open $report_dir/${mode}_$corner.check_setup.txt w]
puts $handle $setup_log
close $handle
if {[string trim $setup_log] ne ""} {
  puts [join [lrange [split $setup_log "\n"] 0 19] "\n"]
  stop "check_setup is not clean, see $report_dir/${mode}_$corner.check_setup.txt"
}
puts "$session: check_setup is clean"

# Worst and total negative slack
# Setup is judged at SS, hold at both corners.
set checks [expr {$corner eq "ss" ? {setup hold} : {hold}}]
set rows {}
set failed 0
foreach check $checks {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    stop "no $check path was found"
  }
  set worst [get_property [lindex $paths 0] slack]
  set total [total_negative_slack -$delay]
  set failing [sta::endpoint_violation_count $delay]
  set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
  if {$worst < 0} {
    set failed 1
  }
  lappend rows [list $mode $corner $check all $worst $total $failing $verdict]
  foreach group [lsort [sta::path_group_names]] {
    set group_paths [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1]
    if {[llength $group_paths] > 0} {
      lappend rows [list $mode $corner $check $group [get_property [lindex $group_paths 0] slack] "" "" ""]
    }
  }
  report_checks -path_delay $delay -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/${mode}_$corner.${check}_paths.txt
}

# Slack table
puts [format "%-6s %-6s %-6s %-12s %10s %10s %8s  %s" mode corner check group wns_ps tns_ps failing verdict]
foreach row $rows {
  lassign $row row_mode row_corner check group worst total failing verdict
  set total_text [expr {$total eq "" ? "" : [format %.1f $total]}]
  puts [format "%-6s %-6s %-6s %-12s %10.1f %10s %8s  %s" $row_mode $row_corner $check $group $worst $total_text $failing $verdict]
}

# Worst paths
foreach check $checks {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  puts "$session: worst $check paths"
  foreach path [lrange [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 0 9] {
    puts [format "  %8.1f  %-10s %-45s -> %-10s %s" [get_property $path slack] \
      [name_of [get_property $path startpoint_clock]] [name_of [get_property $path startpoint]] \
      [name_of [get_property $path endpoint_clock]] [name_of [get_property $path endpoint]]]
  }
}
set suffix [expr {$estimated ? " (top parasitics estimated)" : ""}]
if {$failed} {
  puts "FLAT TIMING FAIL $session$suffix"
} else {
  puts "FLAT TIMING PASS $session$suffix"
}

# Clock arrivals of the functional clocks
set clocks_failed 0
if {$mode eq "func"} {
  source $script_dir/flat_clocks.tcl
}
exit [expr {$failed || $clocks_failed}]
