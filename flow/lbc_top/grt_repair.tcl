# Top level repairs on global-route parasitics, ahead of the timing repair

# Repair slew and capacitance in the setup session
# On global-route parasitics a partition output that fans out to 29
# registers across the core band had 790 ps of slew after the placement
# stage's repair on estimated wires. The test controls are released from
# case analysis for the repair, as in the placement stage.
if {$hold_corner eq ""} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Free SLVT cells for the setup repair that follows
if {$hold_corner eq ""} {
  allow_setup_vts
}
