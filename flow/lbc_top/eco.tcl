# Top level netlist repair after global placement

# Buffer ports, then repair slew, capacitance and fanout
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# Repair setup at the slow corner
# Only LVT and RVT are free here; SLVT stays barred to keep its share low.
# No utilization cap: the partitions and SRAMs fill most of the core, and
# the cap counts them.
repair_timing -setup -setup_margin 0 -repair_tns 100
