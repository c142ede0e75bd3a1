# Port partition, scan shift mode

# scan_clk
# The tester's clock reaches clk_core through the clock controller, and
# test_mode opens the divider's gate, so every register shifts on it.
create_clock -name scan_clk -period 10000.0 [get_ports clk_core]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# Test controls
# Hold test_mode and scan_en high, because this mode only shifts the chains
# with every clock gate open and every reset synchronizer bypassed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] lbc_common.sdc]
source /opt/signoff/sdc.tcl

# Scan chains
set shift [at_mean_arrival scan_clk]
set_input_delay {*}$shift -max 3000.0 [get_ports {scan_in[*]}]
set_input_delay {*}$shift -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$shift -max 3000.0 [get_ports {scan_out[*]}]
set_output_delay {*}$shift -min 0.0 [get_ports {scan_out[*]}]

# Functional ports, held by the tester during shift
set functional_inputs [get_ports {rx_* rsp_* cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] cfg_tag[*] rt_time[*] ctl_*} -filter "direction == input"]
set functional_outputs [get_ports {rx_ready tx_* req_* cfg_ack cfg_rdata[*] cfg_rtag[*] ctl_phase_error}]
set_input_delay {*}$shift -max 3000.0 $functional_inputs
set_input_delay {*}$shift -min 0.0 $functional_inputs
set_output_delay {*}$shift -max 3000.0 $functional_outputs
set_output_delay {*}$shift -min 0.0 $functional_outputs
