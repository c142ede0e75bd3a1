# Pin placement helpers

# Port names of a bus or scalar, most significant bit first
proc port_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    lappend bits [get_full_name $port]
  }
  return [lsort -command compare_bits $bits]
}

proc compare_bits {a b} {
  regexp {^(.*?)(?:\[(\d+)\])?$} $a -> a_name a_index
  regexp {^(.*?)(?:\[(\d+)\])?$} $b -> b_name b_index
  if {$a_name ne $b_name} {
    return [string compare $a_name $b_name]
  }
  if {$a_index eq "" || $b_index eq ""} {
    return 0
  }
  return [expr {$b_index - $a_index}]
}

# Place pins on a vertical die edge at given heights, snapped to the
# layer's tracks; an empty name leaves its slot free.
proc place_edge_pins {names edge layer y_low y_high} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [expr {[$tech_layer getPitch] / 1000.0}]
  set offset [expr {[$tech_layer getOffset] / 1000.0}]
  set width [expr {[$tech_layer getWidth] / 1000.0}]
  set die [$block getDieArea]
  set x [expr {$edge eq "west" ? [$die xMin] / 1000.0 : [$die xMax] / 1000.0}]
  set slots [llength $names]
  set step [expr {($y_high - $y_low) / $slots}]
  set last_track -1
  set slot 0
  foreach name $names {
    set y [expr {$y_low + ($slot + 0.5) * $step}]
    incr slot
    if {$name eq ""} {
      continue
    }
    set track [expr {int(round(($y - $offset) / $pitch))}]
    if {$track <= $last_track} {
      set track [expr {$last_track + 1}]
    }
    set last_track $track
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$offset + $track * $pitch}]] \
      -pin_size [list [expr {4 * $width}] $width] -force_to_die_boundary
  }
}

# Place one pin on a horizontal die edge, snapped to the layer's tracks
proc place_north_pin {name layer x} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [expr {[$tech_layer getPitch] / 1000.0}]
  set offset [expr {[$tech_layer getOffset] / 1000.0}]
  set width [expr {[$tech_layer getWidth] / 1000.0}]
  set die [[ord::get_db_block] getDieArea]
  set track [expr {int(round(($x - $offset) / $pitch))}]
  place_pin -pin_name $name -layer $layer -location [list [expr {$offset + $track * $pitch}] [expr {[$die yMax] / 1000.0}]] \
    -pin_size [list $width [expr {4 * $width}]] -force_to_die_boundary
}

# Fix a standard cell near (x, y) in um, in the row's orientation, on the
# first free sites to the east
proc place_fixed_cell {name x y} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set site 54
  set width [[$inst getMaster] getWidth]
  set row_found ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y * 1000 && $y * 1000 < [$box yMax] && [$box xMin] <= $x * 1000 && $x * 1000 < [$box xMax]} {
      set row_found $row
    }
  }
  if {$row_found eq ""} {
    utl::error FLW 301 "No row under ($x, $y) for $name."
  }
  set box [$row_found getBBox]
  set x_dbu [expr {[$box xMin] + (int($x * 1000 - [$box xMin]) / $site) * $site}]
  set y_dbu [$box yMin]
  while 1 {
    set free 1
    foreach other [$block getInsts] {
      if {$other eq $inst || ![$other isPlaced]} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box yMin] < $y_dbu + [$box dy] && $y_dbu < [$other_box yMax] && [$other_box xMin] < $x_dbu + $width && $x_dbu < [$other_box xMax]} {
        set free 0
        set x_dbu [expr {$x_dbu + $site}]
        break
      }
    }
    if {$free} {
      break
    }
  }
  $inst setOrient [$row_found getOrient]
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus FIRM
  return [expr {($x_dbu + $width) / 1000.0}]
}
