# Top level netlist repair after global placement

# Free the control register that the floorplan fixed
set control_gate [[ord::get_db_block] findInst u_registers.u_control_gate.u_cell]
foreach iterm [[[$control_gate findITerm GCLK] getNet] getITerms] {
  [$iterm getInst] setPlacementStatus PLACED
}

# Buffer ports, then repair slew, capacitance and fanout
# The test controls are released from case analysis for the repair, which
# skips constant nets and would leave scan_en on one driver for every scan
# flop.
buffer_ports -inputs -outputs
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair setup at the slow corner
# Only LVT and RVT are free here; SLVT is left to the routed level's repair.
# No utilization cap: the partitions and SRAMs fill most of the core, and
# the cap counts them.
repair_timing -setup -setup_margin 0 -repair_tns 100
