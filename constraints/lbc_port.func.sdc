# Port partition, functional mode

# clk_core
create_clock -name clk_core -period 888.9 [get_ports clk_core]
set_clock_uncertainty -setup 26.67 [get_clocks clk_core]
set_clock_uncertainty -hold 8.0 [get_clocks clk_core]

# clk_p2
# Created on the divider's clock gate output, an inner pin, because the
# partition divides clk_core there and the gate passes every other pulse.
create_generated_clock -name clk_p2 -source [get_ports clk_core] -edges {1 2 5} \
  [get_pins u_divider.u_gate.u_cell/GCLK]
set_clock_uncertainty -setup 53.34 [get_clocks clk_p2]
set_clock_uncertainty -hold 8.0 [get_clocks clk_p2]

# Test controls
# Hold the clock gate bypass and the scan enable low, because functional
# mode never shifts and never bypasses a gate or a reset synchronizer.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] lbc_common.sdc]
source /opt/signoff/sdc.tcl

# West edge, rx_ on clk_p2
set p2 [at_mean_arrival clk_p2]
set rx_inputs [get_ports {rx_data[*] rx_valid rx_sop rx_eop rx_empty[*] rx_err}]
set_input_delay {*}$p2 -max 620.0 $rx_inputs
set_input_delay {*}$p2 -min 0.0 $rx_inputs
set_output_delay {*}$p2 -max 710.0 [get_ports rx_ready]
set_output_delay {*}$p2 -min 0.0 [get_ports rx_ready]

# East edge, tx_ on clk_p2
set tx_outputs [get_ports {tx_data[*] tx_valid tx_sop tx_eop tx_empty[*] tx_err tx_verdict[*]}]
set_output_delay {*}$p2 -max 710.0 $tx_outputs
set_output_delay {*}$p2 -min 0.0 $tx_outputs

# Top-facing edge, registered on clk_core at both ends
# Each side of a boundary path gets half the period.
set core [at_mean_arrival clk_core]
set boundary_inputs [get_ports {rsp_* cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] cfg_tag[*] rt_time[*] ctl_div_sync ctl_rst_n ctl_ready ctl_numerology[*] ctl_expiry[*]}]
set boundary_outputs [get_ports {req_* cfg_ack cfg_rdata[*] cfg_rtag[*] ctl_phase_error}]
set_input_delay {*}$core -max 444.0 $boundary_inputs
set_input_delay {*}$core -min 0.0 $boundary_inputs
set_output_delay {*}$core -max 444.0 $boundary_outputs
set_output_delay {*}$core -min 0.0 $boundary_outputs

# Scan ports, idle in this mode
set_input_delay {*}$core -max 444.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 444.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
