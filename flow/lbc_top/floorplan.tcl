# Top level floorplan

# Create the outline, rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
make_kit_tracks
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block_db [ord::get_db_block]

# Place the port partitions as strips across the die
# Ports 0 and 1 are mirrored about the x axis, so that every partition's
# top-facing edge faces the core band.
foreach port {0 1 2 3} {
  place_macro -macro_name u_port$port -location [list $partition_x [lindex $partition_y $port]] \
    -orientation [lindex $partition_orient $port] -exact
  [$block_db findInst u_port$port] setPlacementStatus FIRM
}

# Keep logic out of the channels between partitions
# The channels carry the M7 crossings of ports 0 and 3 and their repeaters.
# Logic placed there pulls the engine's wires over the partitions, where
# only M7 is free, so global placement leaves them to the repair buffers.
foreach {north south} {0 1 2 3} {
  set north_box [[$block_db findInst u_port$north] getBBox]
  set south_box [[$block_db findInst u_port$south] getBBox]
  set channel [odb::dbBlockage_create $block_db [$north_box xMin] [$south_box yMax] [$north_box xMax] [$north_box yMin]]
  $channel setSoft
}

# Place the SRAM row along the middle of the core band
# The row spans the core, with a pin channel west of every macro. Each macro
# sits on the top's M4 track grid in y (its pins lie 0.012 um plus a multiple
# of 0.048 um above its origin, as do the top's tracks) and on a 0.144 um grid
# in x, which holds M3 and M5 tracks at the same offset from every macro's
# pins. A 64x64 macro is 5.6 um shorter and is centred on the row.
set macro_width 8.36
set macro_channel [expr {$macro_pitch - $macro_width}]
set row_x [expr {ceil(($core_margin + $macro_channel) / 0.144 - 1e-6) * 0.144}]
set row_middle [expr {([lindex $core_band 0] + [lindex $core_band 1]) / 2}]
set slot 0
foreach name $macro_order {
  set macro [$block_db findInst $name]
  set height [expr {[[$macro getMaster] getHeight] / 1000.0}]
  set x [expr {round(($row_x + $slot * $macro_pitch) / 0.144) * 0.144}]
  set y [expr {round(($row_middle - $height / 2) / 0.048) * 0.048}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  $macro setPlacementStatus FIRM
  incr slot
}
if {[[[$block_db findInst [lindex $macro_order end]] getBBox] xMax] > ($die_width - $core_margin - $macro_halo) * 1000} {
  utl::error FLW 701 "The SRAM row does not fit in the core."
}

# Keep the control register beside the flow SRAMs
# Its burst gap feeds the flow update's compare, whose result is written to
# the flow SRAMs in the same cycle. Placed with the rest of the register
# file in the north band, that path crossed ports 0 and 1 and missed setup.
# The register's gate and every register behind it are fixed in two rows at
# the top of the core band, above the middle of the two flow SRAMs, so that
# global placement builds the compare around them; the placement stage frees
# them again for legalization and repair. A placement region here made the
# global placer diverge (GPL-0304).
set flow_west [[$block_db findInst u_engine.u_flow0.u_macro] getBBox]
set flow_east [[$block_db findInst u_engine.u_flow1.u_macro] getBBox]
set config_x [expr {([$flow_west xMax] + [$flow_east xMin]) / 2000.0 - 6.0}]
set config_y [expr {[$flow_west yMax] / 1000.0 + $macro_halo + 3.0}]
set control_gate [$block_db findInst u_registers.u_control_gate.u_cell]
$control_gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set control_cells [list $control_gate]
foreach iterm [[[$control_gate findITerm GCLK] getNet] getITerms] {
  if {[$iterm getInst] ne $control_gate} {
    lappend control_cells [$iterm getInst]
  }
}
set row_x $config_x
set row_y $config_y
foreach cell $control_cells {
  set row_x [place_fixed_cell [$cell getName] $row_x $row_y]
  if {$row_x > $config_x + 12.0} {
    set row_x $config_x
    set row_y [expr {$row_y + 0.27}]
  }
}
puts "Control register fixed above the flow SRAMs: [llength $control_cells] cells"

# Block placement around the SRAMs
# A hard halo on every side, and a soft blockage over the pin channel that
# keeps global placement out and leaves room for hold buffers at the pins.
foreach name $macro_order {
  set box [[$block_db findInst $name] getBBox]
  set halo [expr {int($macro_halo * 1000)}]
  set channel [expr {int($macro_channel * 1000)}]
  odb::dbBlockage_create $block_db [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  set soft [odb::dbBlockage_create $block_db [expr {[$box xMin] - $channel}] [$box yMin] [expr {[$box xMin] - $halo}] [$box yMax]]
  $soft setSoft
}

# Place west and east pins level with the partitions' pins
# Each top pin is placed at the height of the partition pin it feeds, so
# the port buffers sit in the side margins and the wires run straight.
foreach port {0 1 2 3} {
  set partition [$block_db findInst u_port$port]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set name [$bterm getName]
      if {![regexp {^(rx|tx)[0-3]_} $name -> side]} {
        continue
      }
      set y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2000.0}]
      set tech_layer [[ord::get_db_tech] findLayer $edge_pin_layer]
      set pitch [expr {[$tech_layer getPitch] / 1000.0}]
      set offset [expr {[$tech_layer getOffset] / 1000.0}]
      set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
      set x [expr {$side eq "rx" ? 0 : $die_width}]
      place_pin -pin_name $name -layer $edge_pin_layer -location [list $x $y] -pin_size {0.096 0.024} -force_to_die_boundary
    }
  }
}

# Place the event record pins on the east edge beside the FIFO
# The row reaches the core's east edge, so the pins sit above and below the
# last macro, half on each side.
set evt_slots [concat [port_bits {evt_valid evt_ready}] [port_bits {evt_data[*]}]]
set last_box [[$block_db findInst [lindex $macro_order end]] getBBox]
set half [expr {[llength $evt_slots] / 2}]
place_edge_pins [lrange $evt_slots 0 [expr {$half - 1}]] east $edge_pin_layer \
  [expr {[lindex $core_band 0] + 1}] [expr {[$last_box yMin] / 1000.0 - $macro_halo - 0.5}]
place_edge_pins [lrange $evt_slots $half end] east $edge_pin_layer \
  [expr {[$last_box yMax] / 1000.0 + $macro_halo + 0.5}] [expr {[lindex $core_band 1] - 1}]

# Place the clock pin at the middle of the north edge
place_north_pin clk_core $north_pin_layer [expr {$die_width / 2}]

# Insert taps and end caps, with rows cut around every macro
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid: rails, M5 and M6 straps in the top's own area, M7 straps
# over everything, and the M8 and M9 mesh under the bumps
# The cut pitches keep pdngen's via arrays to the kit's via spacing. At a
# 25 um pitch the M8 and M9 mesh alone dropped about 1.7% across the core
# band, where the SRAMs draw most of the current, and the SRAMs 3.7% in all;
# M8 and M9 carry nothing else, so the mesh is twice as dense.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
set m7_pitch [expr {$macro_pitch / 2}]
set m7_offset [expr {fmod($row_x + 3.0 - $core_margin, $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partitions from M7 onto their M6 straps
define_pdn_grid -name partitions -macro -cells lbc_port -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Join the SRAMs from M5 onto their M4 rails
define_pdn_grid -name srams -macro -cells {fakeregfile_128x64 fakeregfile_64x64} -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
pdngen

# Cut supply straps back from the partitions' M5 pins
# In the channel between ports 0 and 1 the top's M5 VSS straps run up to
# 0.153 um short of partition 0, where they meet an M6 strap. Where one abuts
# a partition pin in x, that pin's wire can neither come down M5 nor land a
# via beside the strap's end, and detailed routing left 21 violations there.
# Each such strap end is cut back to 1.09 um from the partition's edge, with
# the vias on the piece that goes; the rows and the M6 strap there stay
# joined through the other straps, 5.4 um apart.
set m5 [[ord::get_db_tech] findLayer M5]
set pins {}
foreach inst [$block_db getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq $m5} {
          set box [$iterm getBBox]
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}
# Find the strap ends first, then cut them
set cuts {}
foreach supply {VDD VSS} {
  foreach swire [[$block_db findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5} {
        continue
      }
      foreach pin $pins {
        lassign $pin pin_x1 pin_y1 pin_x2 pin_y2
        if {[$box xMax] < $pin_x1 - 100 || [$box xMin] > $pin_x2 + 100} {
          continue
        }
        set below [expr {$pin_y1 - [$box yMax]}]
        set above [expr {[$box yMin] - $pin_y2}]
        if {$below >= 0 && $below <= 300} {
          lappend cuts [list $swire $box [$box yMin] [expr {$pin_y1 - 1090}] [$box yMax]]
          break
        } elseif {$above >= 0 && $above <= 300} {
          lappend cuts [list $swire $box [expr {$pin_y2 + 1090}] [$box yMax] [$box yMin]]
          break
        }
      }
    }
  }
}
foreach cut $cuts {
  lassign $cut swire box keep_y1 keep_y2 end_y
  set x1 [$box xMin]
  set x2 [$box xMax]
  set gone_y1 [expr {min($end_y, $keep_y1 == [$box yMin] ? $keep_y2 : $keep_y1)}]
  set gone_y2 [expr {max($end_y, $keep_y1 == [$box yMin] ? $keep_y2 : $keep_y1)}]
  foreach via [$swire getWires] {
    if {[$via isVia] && [$via xMin] >= $x1 && [$via xMax] <= $x2 \
        && [$via yMin] >= $gone_y1 && [$via yMax] <= $gone_y2} {
      odb::dbSBox_destroy $via
    }
  }
  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire $m5 $x1 $keep_y1 $x2 $keep_y2 STRIPE
}
puts "Supply straps cut back from partition pins: [llength $cuts]"
