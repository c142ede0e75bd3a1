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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in the layout; the RTL carries the scan ports with outputs tied low"
