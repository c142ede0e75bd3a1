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
set total 0
foreach inst [$block getInsts] {
  if {![regexp {^hold(\d+)$} [$inst getName] -> number] || $number < $first || $number > $last} {
    continue
  }
  incr total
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
}

puts "Hold buffers in [file tail $::env(DB)]: $total"
puts [format "%8s  %s" buffers endpoint]
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "%8d  %s" $count $key]
}

# Totals by kind of endpoint
set kinds [dict create]
dict for {key count} $counts {
  dict incr kinds [lindex $key 0] $count
}
puts ""
puts [format "%8s  %s" buffers kind]
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
  puts [format "%8d  %s" $count $kind]
}
