# Port partition netlist repair after global placement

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
# Only LVT and RVT are free here; SLVT stays barred to keep its share low.
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 70
