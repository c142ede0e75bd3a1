# Deliberate bad input: the clocks of the partition and no port delay
create_clock -name clk_core -period 888.9 [get_ports clk_core]
create_generated_clock -name clk_p2 -source [get_ports clk_core] -edges {1 2 5} \
  [get_pins u_divider.u_gate.u_cell/GCLK]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
