# Gilgit-LBC port partition
include = "signoff/lbc_port.limits.toml"
design = "designs/lbc_port.json"

[files]
synth = "build/lbc_port/1_synth.v"
odb = "build/lbc_port/6_final.odb"
gds = "build/lbc_port/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lbc_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lbc_port.shift.sdc"]

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "the partition's registers are whole 32-bit words, so the byte offset of the configuration address is not decoded"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in the layout; the RTL carries the scan ports with outputs tied low"

# port budgets; the locked limits cover none of the partition's ports
# Top-facing ports get half the clk_core period each way, since they are
# registered on clk_core at both ends.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.62]
output_ns = [0.0, 0.71]

[[timing.port]]
name = "tx_*"
modes = ["func"]
output_ns = [0.0, 0.71]

# The committed hand-off views equal the ones that make signoff writes
# from this build (make handoff-views) before the sign-off runs.
[[rebuilt]]
committed = "handoff/lbc_port/lbc_port.lef"
built = "build/handoff/lbc_port/lbc_port.lef"

[[rebuilt]]
committed = "handoff/lbc_port/*.lib"
built = "build/handoff/lbc_port/*.lib"

[[rebuilt]]
committed = "handoff/lbc_port/*.sdc"
built = "build/handoff/lbc_port/*.sdc"
