# Deliberate bad input: port 2's clk_p2 with a fixed source latency of 150 ps in
# place of its tree from clk_core
source [file join [file dirname [info script]] .. .. constraints lbc_flat.func.sdc]
set_clock_latency -source 150.0 [get_clocks clk_p2_2]
