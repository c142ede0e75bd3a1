# Top level settings

# Cells, macros and constraints
set vts {LVT RVT SLVT}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *SDF* *ICG* DFFHQx4* *_ASAP7_75t_SL}
# SLVT cells are left to setup repair on routed parasitics, where a VT swap
# speeds a critical path without moving a wire. Clock cells and hold buffers
# never use them.
set setup_vts {SL}
proc allow_setup_vts {} {
  global dont_use setup_vts
  foreach flavour $setup_vts {
    unset_dont_use *_ASAP7_75t_$flavour
  }
  set_dont_use [lsearch -all -inline -not -regexp $dont_use "_ASAP7_75t_([join $setup_vts |])\$"]
}
set sdc constraints/lbc_top.func.sdc
# The partition's views come from its placement unless PARTITION_VIEWS
# names those of a later stage.
set partition_views [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : "[file dirname $out]/lbc_port"}]
set macro_lefs [list \
  $kit_dir/lef/fakeregfile_128x64.lef \
  $kit_dir/lef/fakeregfile_64x64.lef \
  $partition_views/lbc_port.lef]
# A session in shift mode reads the partition's shift views.
set partition_mode [expr {[info exists ::env(MODE)] && $::env(MODE) eq "shift" ? "_shift" : ""}]
set macro_libs [list \
  $kit_dir/lib/NLDM/fakeregfile_128x64.lib \
  $kit_dir/lib/NLDM/fakeregfile_64x64.lib \
  $partition_views/lbc_port${partition_mode}_CORNER.lib]

# Die and bands, south to north, in rows of 0.27 um
# Port strips are 141 rows (the partition's height), the channels between
# ports 27 rows (7.29 um) and the core band 202 rows (54.54 um). The north
# band takes what is left of the die, 10.53 um and the core margin.
# Each partition sits on both the row grid and the M4 and M5 track grids of
# the top, since pins off the tracks got no access point in routing: x is a
# multiple of 0.432 um, y of 2.16 um for R0 and 1.89 um plus a multiple of
# 2.16 um for MX.
set die_width 200.016
set die_height 235.17
set core_margin 1.08
set partition_x 4.32
set partition_y {185.49 140.13 47.52 2.16}
set partition_orient {MX MX R0 R0}
set core_band {85.59 140.13}

# Macro row along the middle of the core band, west to east
# Every macro has its pins on its west edge, with a channel on that side.
# The pitch, 113 times 0.144 um, leaves a slice of rows 5.9 um wide between
# two macros' halos, wider than the M5 straps' pitch of 5.4 um, so that every
# slice holds a VDD and a VSS strap.
set macro_order {
  u_engine.u_symbol0.u_macro u_engine.u_symbol1.u_macro u_engine.u_symbol2.u_macro u_engine.u_symbol3.u_macro
  u_engine.u_flow0.u_macro u_engine.u_flow1.u_macro
  u_engine.u_symbol4.u_macro u_engine.u_symbol5.u_macro u_engine.u_symbol6.u_macro u_engine.u_symbol7.u_macro
  u_event_fifo.u_fifo_high.u_macro u_event_fifo.u_fifo_low.u_macro
}
set macro_pitch 16.272
set macro_halo 1.0

# Routing
set min_routing_layer M2
set max_routing_layer M7
set edge_pin_layer M4
set north_pin_layer M5

# Pins by edge
set west_pins {rx*}
set east_pins {tx* evt_*}
set north_pins {clk_core div_sync rst_n rst_axi_n axi_* rt_time* scan_* test_mode}

# Scan
set scan_chains 4
set first_scan_chain 16

# Placement
set place_density 0.60
