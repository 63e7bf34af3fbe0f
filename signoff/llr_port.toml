include = "signoff/llr_port.limits.toml"
design = "designs/llr_port.json"

[files]
synth = "build/llr_port/1_synth.v"
odb = "build/llr_port/5_place.odb"

[[mode]]
name = "func_full"
sdc = ["sdc/llr_port_func_full.sdc"]

[[mode]]
name = "func_half"
sdc = ["sdc/llr_port_func_half.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["sdc/llr_port_scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched on the database after synthesis"
