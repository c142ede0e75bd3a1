# Hold buffers by the endpoints they serve

# Follow each hold buffer's output through further buffers to the pins it
# feeds, and count the buffers by the kind of endpoint: a register's data or
# scan input, an SRAM pin, an output port or other logic. A register is
# named by its stem, without bit index or cell suffix.
read_db $::env(DB)
set block [ord::get_db_block]

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc endpoint_class {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return "macro [regsub {\[\d+\]$} $pin {}]"
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
    set stem [regsub -all {\\?\[\d+\\?\]} [$inst getName] {}]
    set stem [regsub {\$.*$} $stem {}]
    return "[expr {$pin eq "SI" ? "scan" : "data"}] $stem"
  }
  return "logic"
}

# FIRST and LAST bound the buffers' numbers, so that one repair round's
# buffers can be counted apart; the rounds number theirs in order.
set first [expr {[info exists ::env(FIRST)] ? $::env(FIRST) : 0}]
set last [expr {[info exists ::env(LAST)] ? $::env(LAST) : 1e9}]
set counts [dict create]
set areas [dict create]
set total 0
set total_area 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc cell_area {inst} {
  global dbu
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
# The top's ECO puts buffers named hold_gap_* in front of partition inputs
# for hold (flow/lbc_top/eco_repair.tcl); they count with the rest unless
# FIRST or LAST picks one round's numbers.
set whole [expr {![info exists ::env(FIRST)] && ![info exists ::env(LAST)]}]
set gap_buffers 0
foreach inst [$block getInsts] {
  if {$whole && [string match hold_gap_* [$inst getName]]} {
    incr gap_buffers
  } elseif {![regexp {^hold(\d+)$} [$inst getName] -> number] || $number < $first || $number > $last} {
    continue
  }
  incr total
  set total_area [expr {$total_area + [cell_area $inst]}]
  set classes {}
  set front [list $inst]
  set seen [dict create]
  while {[llength $front]} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set load_inst [$load getInst]
          if {[is_buffer $load_inst]} {
            if {![dict exists $seen [$load_inst getName]]} {
              dict set seen [$load_inst getName] 1
              lappend next $load_inst
            }
          } else {
            lappend classes [endpoint_class $load]
          }
        }
        foreach port [$net getBTerms] {
          lappend classes "port [regsub {\[\d+\]$} [$port getName] {}]"
        }
      }
    }
    set front $next
  }
  set classes [lsort -unique $classes]
  set key [expr {[llength $classes] == 1 ? [lindex $classes 0] : "several: [lindex $classes 0] and [expr {[llength $classes] - 1}] more"}]
  dict incr counts $key
  dict set areas $key [expr {([dict exists $areas $key] ? [dict get $areas $key] : 0.0) + [cell_area $inst]}]
}

puts "Hold buffers in [file tail $::env(DB)]: $total, [format %.2f $total_area] um2"
puts "Of them in front of partition inputs (hold_gap_*): $gap_buffers"
puts [format "%8s  %s" buffers endpoint]
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "%8d  %s" $count $key]
}

# Totals by kind of endpoint
set kinds [dict create]
set kind_areas [dict create]
dict for {key count} $counts {
  dict incr kinds [lindex $key 0] $count
  set kind [lindex $key 0]
  dict set kind_areas $kind [expr {([dict exists $kind_areas $kind] ? [dict get $kind_areas $kind] : 0.0) + [dict get $areas $key]}]
}
puts ""
puts [format "%8s  %10s  %s" buffers area_um2 kind]
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
  puts [format "%8d  %10.2f  %s" $count [dict get $kind_areas $kind] $kind]
}

# Port buffers that the hold rounds made delay cells
# They were placed by the placement stage and are no hold repair's cells,
# but they serve hold, so they are counted here apart.
set slowed 0
set slowed_area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^input\d+$} [$inst getName]] && [regexp {^HB} [[$inst getMaster] getName]]} {
    incr slowed
    set slowed_area [expr {$slowed_area + [cell_area $inst]}]
  }
}
puts ""
puts "Input port buffers that are delay cells: $slowed, [format %.2f $slowed_area] um2"
