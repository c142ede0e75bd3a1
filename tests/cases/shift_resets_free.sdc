# Top level shift constraints that leave both resets free

create_clock -name scan_clk -period 10000.0 [get_ports clk_core]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
