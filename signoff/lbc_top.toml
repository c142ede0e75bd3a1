# Gilgit-LBC top level
include = "signoff/lbc_top.limits.toml"
design = "design.json"

# the routed partition's views; the early run takes the placed ones
[vars]
PORT_VIEWS = "build/lbc_port/5_route"

[files]
synth = "build/lbc_top/1_synth.v"
odb = "build/lbc_top/6_final.odb"
gds = "build/lbc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lbc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lbc_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# the port partition, hardened and placed four times
[[macro]]
name = "lbc_port"
lef = "$PORT_VIEWS/lbc_port.lef"
gds = "build/lbc_port/6_final.gds"
lib = { slow = "$PORT_VIEWS/lbc_port_SS.lib", typical = "$PORT_VIEWS/lbc_port_TT.lib", fast = "$PORT_VIEWS/lbc_port_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in the layout; the RTL carries the scan ports with outputs tied low"

# AXI responses are OKAY (00) or SLVERR (10), so bit 0 is always low
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY or SLVERR (Gilgit-LBC interface, register map), so bit 0 of each response is always 0"

# every register is a whole 32-bit word
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register is 32 bits wide, so the byte offset within a word is not decoded (Gilgit-LBC interface, register map)"

# the two asynchronous resets and their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_core.stages"]
modes = ["func"]
reason = "rst_n is asynchronous; both its edges pass the two-flop synchronizer on clk_core (specification, Resets)"

[[crossing]]
scheme = "reset"
from = ["rst_axi_n"]
to = ["u_reset_sync_axi.stages"]
modes = ["func"]
reason = "rst_axi_n is asynchronous; both its edges pass the two-flop synchronizer on clk_t2 (specification, Resets)"

# drivers and loads of every port; the named budgets are in the limits
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# register path across rst_axi_n (specification, Reset of one domain alone)
[[extra_bench]]
top = "lbc_axi_reset_tb"
files = ["tests/axi_reset/lbc_axi_reset_tb.sv"]
plusargs = [
  "+test=stale_read +fall=1",
  "+test=stale_read +fall=2",
  "+test=stale_write +fall=1",
  "+test=stale_write +fall=2",
  "+test=stale_at_edges_read +fall=3",
  "+test=stale_at_edges_write +fall=3",
  "+test=no_transfer_write +fall=3",
  "+test=no_transfer_write +fall=4",
  "+test=no_transfer_sync +fall=1",
  "+test=no_transfer_sync +fall=2",
  "+test=no_transfer_lookup +fall=3",
  "+test=no_transfer_read +fall=3",
]
