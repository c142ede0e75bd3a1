# Deliberate bad input: an output delay on a port that does not exist
source constraints/lbc_port.func.sdc
set_output_delay -clock clk_core -max 444.0 [get_ports req_flow_index]
