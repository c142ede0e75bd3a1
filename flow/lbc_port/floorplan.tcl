# Port partition floorplan

# Create the outline, rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
make_kit_tracks
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Place west and east pins, one per delay line bit
# Word bit i enters and leaves at the same height, so every bit of the
# delay line runs straight west to east. Controls and the verdict take the
# slots nearest the top-facing edge.
set east_controls [concat [port_bits {tx_valid tx_sop tx_eop tx_err}] [port_bits {tx_empty[*]}] [port_bits {tx_verdict[*]}]]
set west_controls [concat [port_bits {rx_ready rx_valid rx_sop rx_eop rx_err}] [port_bits {rx_empty[*]}]]
set padding [lrepeat [expr {[llength $east_controls] - [llength $west_controls]}] ""]
set west_slots [concat $west_controls $padding [port_bits {rx_data[*]}]]
set east_slots [concat $east_controls [port_bits {tx_data[*]}]]
set pin_low [expr {$core_margin + 0.5}]
set pin_high [expr {$die_height - $core_margin - 0.5}]
place_edge_pins [lreverse $west_slots] west $edge_pin_layer $pin_low $pin_high
place_edge_pins [lreverse $east_slots] east $edge_pin_layer $pin_low $pin_high

# Place the clock pin at the middle of the top-facing edge
place_north_pin clk_core $north_pin_layer [expr {$die_width / 2}]

# Insert taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Build the power grid, M1 to M6
# The M6 straps are the block's supply pins, which the top's M7 straps meet.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen
