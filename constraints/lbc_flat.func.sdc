# Flat block, functional mode

# clk_core
create_clock -name clk_core -period 888.9 [get_ports clk_core]
set_clock_uncertainty -setup 26.67 [get_clocks clk_core]
set_clock_uncertainty -hold 8.0 [get_clocks clk_core]

# clk_t2 and clk_t4
# Created on the top dividers' clock gate outputs, inner pins, because the
# top divides clk_core there and each gate passes one pulse in two or in four.
create_generated_clock -name clk_t2 -source [get_ports clk_core] -edges {1 2 5} \
  [get_pins u_divider_t2.u_gate.u_cell/GCLK]
create_generated_clock -name clk_t4 -source [get_ports clk_core] -edges {1 2 9} \
  [get_pins u_divider_t4.u_gate.u_cell/GCLK]
set_clock_uncertainty -setup 53.34 [get_clocks clk_t2]
set_clock_uncertainty -hold 8.0 [get_clocks clk_t2]
set_clock_uncertainty -setup 106.67 [get_clocks clk_t4]
set_clock_uncertainty -hold 8.0 [get_clocks clk_t4]

# clk_p2_0 to clk_p2_3
# Created on the divider's clock gate output inside each partition, an inner
# pin, because every partition divides clk_core there. The flat view sees the
# registers behind the gate, so the partition's own definition is used here
# and not the top's clock on the partition pin.
foreach port {0 1 2 3} {
  create_generated_clock -name clk_p2_$port -source [get_ports clk_core] -edges {1 2 5} \
    [get_pins u_port$port/u_divider.u_gate.u_cell/GCLK]
  set_clock_uncertainty -setup 53.34 [get_clocks clk_p2_$port]
  set_clock_uncertainty -hold 8.0 [get_clocks clk_p2_$port]
}

# Test controls
# Hold the clock gate bypass and the scan enable low, because functional
# mode never shifts and never bypasses a gate or a reset synchronizer. The
# partitions take both from these ports.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] lbc_common.sdc]
source /opt/signoff/sdc.tcl

# SRAM derate
# The table and FIFO macros have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# West and east edges, each port on its partition's clk_p2
foreach port {0 1 2 3} {
  set p2 [at_mean_arrival clk_p2_$port]
  set rx_inputs [get_ports "rx${port}_data[*] rx${port}_valid rx${port}_sop rx${port}_eop rx${port}_empty[*] rx${port}_err"]
  set tx_outputs [get_ports "tx${port}_data[*] tx${port}_valid tx${port}_sop tx${port}_eop tx${port}_empty[*] tx${port}_err tx${port}_verdict[*]"]
  set_input_delay {*}$p2 -max 620.0 $rx_inputs
  set_input_delay {*}$p2 -min 0.0 $rx_inputs
  set_output_delay {*}$p2 -max 710.0 [get_ports rx${port}_ready]
  set_output_delay {*}$p2 -min 0.0 [get_ports rx${port}_ready]
  set_output_delay {*}$p2 -max 710.0 $tx_outputs
  set_output_delay {*}$p2 -min 0.0 $tx_outputs
}

# East edge, event records on clk_t4
set t4 [at_mean_arrival clk_t4]
set_output_delay {*}$t4 -max 1600.0 [get_ports {evt_data[*] evt_valid}]
set_output_delay {*}$t4 -min 0.0 [get_ports {evt_data[*] evt_valid}]
set_input_delay {*}$t4 -max 1600.0 [get_ports evt_ready]
set_input_delay {*}$t4 -min 0.0 [get_ports evt_ready]

# North edge, radio time on clk_t4
set_input_delay {*}$t4 -max 1950.0 [get_ports {rt_time[*]}]
set_input_delay {*}$t4 -min 0.0 [get_ports {rt_time[*]}]

# North edge, AXI4-Lite on clk_t2
set t2 [at_mean_arrival clk_t2]
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$t2 -max 890.0 $axi_inputs
set_input_delay {*}$t2 -min 0.0 $axi_inputs
set_output_delay {*}$t2 -max 890.0 $axi_outputs
set_output_delay {*}$t2 -min 0.0 $axi_outputs

# North edge, phase pulse on clk_core
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 400.0 [get_ports div_sync]
set_input_delay {*}$core -min 0.0 [get_ports div_sync]

# North edge, resets
# Each reset is referred to the clock of its synchronizer only to be timed
# at all. The bound and the dropped hold check below replace that timing.
set_input_delay -clock clk_core 0.0 [get_ports rst_n]
set_input_delay -clock clk_t2 0.0 [get_ports rst_axi_n]
# rst_n and rst_axi_n are asynchronous and enter reset synchronizers only,
# so their wires are bounded to one clk_core period.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {rst_n rst_axi_n}]
# An asynchronous input has no hold requirement at its synchronizer.
set_false_path -hold -from [get_ports {rst_n rst_axi_n}]

# Scan ports, idle in this mode
set_input_delay {*}$core -max 444.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
# The chains' last registers hold functional state in this mode and the
# tester reads scan_out only while shifting, so the outputs keep a nominal
# 200 ps, as in the top's constraints. Those of the partitions' chains leave
# from behind the partitions' insertion delay and cannot meet half a period.
set_output_delay {*}$core -max 200.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
