# Port partition settings

# Cells and constraints
set vts {LVT RVT SLVT}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *SDF* *ICG* DFFHQx4* *_ASAP7_75t_SL}
set sdc constraints/lbc_port.func.sdc
set macro_lefs {}
set macro_libs {}

# Strip outline
# The width is the die's less a 4 um margin each side. The height puts the
# first synthesis's cells, scan flops and taps at 52% of the core.
set die_width 192.024
set die_height 38.07
set core_margin 1.08
set target_utilization 0.52

# Routing
set min_routing_layer M2
set max_routing_layer M6
set edge_pin_layer M4
set north_pin_layer M5

# Pins by edge, in the partition's own frame
set west_pins {rx_*}
set east_pins {tx_*}
set north_pins {clk_core req_* rsp_* cfg_* rt_* ctl_* scan_* test_mode}

# Scan
set scan_chains 4
set first_scan_chain 0

# Placement
set place_density 0.60
