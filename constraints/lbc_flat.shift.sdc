# Flat block, scan shift mode

# scan_clk
# The tester's clock reaches clk_core through the clock controller, and
# test_mode opens every divider's gate in the top and in each partition, so
# every register shifts on it.
create_clock -name scan_clk -period 10000.0 [get_ports clk_core]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# Test controls
# Hold scan_en high, because this mode only shifts the chains. The
# partitions take it from this port.
set_case_analysis 1 [get_ports scan_en]
# Leave test_mode free here although the tester holds it high. OpenSTA
# passes no clock edge through an ICG whose test enable is held at 1, which
# would leave every register behind a gate untimed in this session.

source [file join [file dirname [info script]] lbc_common.sdc]
source /opt/signoff/sdc.tcl

# SRAM derate
# The table and FIFO macros have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Scan chains
set shift [at_mean_arrival scan_clk]
set_input_delay {*}$shift -max 3000.0 [get_ports {scan_in[*]}]
set_input_delay {*}$shift -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$shift -max 3000.0 [get_ports {scan_out[*]}]
set_output_delay {*}$shift -min 0.0 [get_ports {scan_out[*]}]

# Resets, held inactive by the tester during shift
# Both bypass their synchronizers in test mode. A reset driven during shift
# would reach the registers behind them with no synchronizer between, so the
# test protocol holds both high for the whole shift.
set_case_analysis 1 [get_ports {rst_n rst_axi_n}]

# Functional ports, held by the tester during shift
set functional_inputs [get_ports {rx* axi_* rt_time[*] evt_ready div_sync} -filter "direction == input"]
set functional_outputs [get_ports {rx* tx* axi_* evt_*} -filter "direction == output"]
set_input_delay {*}$shift -max 3000.0 $functional_inputs
set_input_delay {*}$shift -min 0.0 $functional_inputs
set_output_delay {*}$shift -max 3000.0 $functional_outputs
set_output_delay {*}$shift -min 0.0 $functional_outputs

# Test mode, static while the chains shift
set_input_delay {*}$shift -max 3000.0 [get_ports test_mode]
set_input_delay {*}$shift -min 0.0 [get_ports test_mode]
# test_mode settles before the tester starts scan_clk and holds through the
# shift, so its gating checks at the ICGs have no hold requirement.
set_false_path -hold -from [get_ports test_mode]
