# Deliberate bad input: a port budget that names a fifth port
source [file join [file dirname [info script]] .. .. constraints lbc_flat.func.sdc]
set_input_delay -clock clk_p2_0 -max 620.0 [get_ports {rx0_valid rx4_valid}]
