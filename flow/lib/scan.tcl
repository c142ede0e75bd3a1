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
