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

# Hold at the partitions' response inputs, beyond the margin
# The partition's timing view puts the hold constraint of a pin 12 ps lower
# than flat timing finds it on the response inputs (rsp_): on u_port2's
# rsp_transit[11] in a trial on route-top7's top, the view gave 128.2 ps
# where flat timing had a capture latency of 181.7 ps, a hold time of
# 7.2 ps and 48.3 ps of data path inside the partition at FF (140.6 ps). The
# view's slack of +8.5 ps was -4.4 ps flat, on 17 paths into u_port2. The
# rx_ inputs, 750 of whose pins lay under 12 ps in the view, passed flat.
# So in the hold rounds at FF in mode func, each partition input outside the
# rx_ interface whose hold slack in the view is under the top's margin of
# 5 ps plus that 12.4 ps gets a BUFx2 of its own in front of it, up to
# three, until it reaches that target. Hold in mode shift follows, since
# the same pins and registers are timed there on scan_clk. The buffers are
# named hold_gap_*, and scripts/hold_buffers.tcl counts them with the rest.
proc lbc_gap_hold_pins {target_ps} {
  set added 0
  set pins {}
  foreach pin [get_pins -quiet u_port*/*] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set name [get_property $pin lib_pin_name]
    if {[string match rx_* $name] || [string match clk* $name]} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF" || $slack >= $target_ps} {
      continue
    }
    lappend pins $pin
  }
  foreach pin $pins {
    for {set try 0} {$try < 3} {incr try} {
      set slack [get_property $pin slack_min]
      if {$slack >= $target_ps} {
        break
      }
      incr added
      set at [lbc_pin_xy $pin]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -location $at \
        -buffer_name hold_gap_$::lbc_eco_round_tag\_$added -net_name hold_gap_$::lbc_eco_round_tag\_${added}_net
      puts "Gap buffer $added for [get_full_name $pin] at [format %.1f $slack] ps"
    }
  }
  return $added
}
if {$repair eq "hold" && $corner eq "ff" && !([info exists ::env(MODE)] && $::env(MODE) eq "shift")} {
  set ::lbc_eco_round_tag [file rootname $::env(OUTPUT)]
  set gap_target [expr {5 + 12.4}]
  puts "Buffers for partition inputs under $gap_target ps of hold: [lbc_gap_hold_pins $gap_target]"
}

# Repair setup without pin swaps
# A swapped net is estimated from its placement instead of read from the
# extracted parasitics, so the repair's gain from a swap is not real and is
# lost again after the round's route. Every setup repair of these rounds
# gets -skip_pin_swap.
if {$repair in {setup last} && ![llength [info commands lbc_stock_repair_timing]]} {
  rename repair_timing lbc_stock_repair_timing
  proc repair_timing {args} {
    if {"-setup" in $args && "-skip_pin_swap" ni $args} {
      lappend args -skip_pin_swap
      puts "repair_timing $args"
    }
    uplevel 1 [list lbc_stock_repair_timing {*}$args]
  }
}
