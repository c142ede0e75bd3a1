# Top level repairs in the ECO rounds, ahead of the round's own repair

# Split long nets to slow data pins
# Upsizing a driver does not mend a pin whose slew comes from the wire. In
# route-top7 a BUFx8 in the core band drove 5 pins of partition-side cells
# 40 to 100 um away, routed over 101 um of M2, and the farthest took 472 ps
# at SS against a limit of 320 ps; nets from the configuration bridge's
# inverters to the partitions did the same. Where the slow pins of a net
# lie more than 40 um from its driver, a buffer halfway between the driver
# and the slow pins' centre drives them, so that each half has about a
# quarter of the wire's delay. Slew is judged at 0.9 times the limit, as in
# the last round's upsizing, since it is about 0.9 times lower at the
# typical corner, where sign-off reads the same limit.
proc lbc_pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return {}
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return {}
  }
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
proc lbc_split_far_loads {limit_ps distance_um} {
  set groups [dict create]
  foreach pin [get_pins -hierarchical -filter "direction == input"] {
    if {[get_property $pin name] eq "CLK"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit_ps} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      continue
    }
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    set name [get_full_name $net]
    set slow {}
    if {[dict exists $groups $name]} {
      set slow [lindex [dict get $groups $name] 1]
    }
    lappend slow $pin
    dict set groups $name [list $net $slow]
  }
  set split 0
  dict for {name group} $groups {
    lassign $group net slow
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts "Slow pins on $name: no single driving pin, left alone"
      continue
    }
    # A tie cell's net carries no transition, and a buffer in the middle of
    # it became the driver of 768 SRAM mask pins, at 10.6 ns of slew, in a
    # trial on route-top7's top. A group of more than 8 pins is left to
    # repair_design, since one buffer is no cure for it either.
    set driver_master [get_property [get_cells -of_objects $driver] ref_name]
    if {[string match TIE* $driver_master] || [llength $slow] > 8} {
      puts "Slow pins on $name: [llength $slow] pins behind $driver_master, left alone"
      continue
    }
    set from [lbc_pin_xy $driver]
    if {$from eq ""} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach pin $slow {
      set at [lbc_pin_xy $pin]
      if {$at eq ""} {
        continue
      }
      set sum_x [expr {$sum_x + [lindex $at 0]}]
      set sum_y [expr {$sum_y + [lindex $at 1]}]
      incr count
    }
    if {$count == 0} {
      continue
    }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    set distance [expr {abs($centre_x - [lindex $from 0]) + abs($centre_y - [lindex $from 1])}]
    if {$distance <= $distance_um} {
      continue
    }
    incr split
    set buffer_name slew_split_eco_$::lbc_eco_round_tag\_$split
    set middle [list [expr {([lindex $from 0] + $centre_x) / 2}] [expr {([lindex $from 1] + $centre_y) / 2}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $slow -location $middle \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    puts "Split $name: $buffer_name at [format {%.1f %.1f} {*}$middle] drives [llength $slow] pins [format %.0f $distance] um from [get_full_name $driver]"
  }
  return $split
}

# The split runs in the rounds that repair slew, at SS. The limit is the
# limit that sign-off reads for data pins, 320 ps.
if {$repair in {setup last}} {
  set ::lbc_eco_round_tag [expr {$repair eq "setup" ? "s" : "l"}]
  set limit_ps [expr {0.9 * 320}]
  puts "Nets split for data pins over $limit_ps ps: [lbc_split_far_loads $limit_ps 40]"
}
