# Port partition netlist repair after global placement

# Buffer ports, then repair slew, capacitance and fanout
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# Repair setup at the slow corner
# Only LVT and RVT are free here; SLVT stays barred to keep its share low.
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 70
