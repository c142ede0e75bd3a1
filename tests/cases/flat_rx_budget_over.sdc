# Deliberate bad input: one west input budget longer than the clk_p2 period
source [file join [file dirname [info script]] .. .. constraints lbc_flat.func.sdc]
set_input_delay {*}[at_mean_arrival clk_p2_0] -max 20000.0 [get_ports {rx0_data[17]}]
