include = ["signoff/llr_top.limits.toml", "signoff/llr_top.sources.toml"]
design = "designs/llr_top.json"

[files]
synth = "build/llr_top/1_synth.v"
odb = "build/llr_top/6_final.odb"
gds = "build/llr_top/6_final.gds"

[[macro]]
name = "llr_port"
lef = "build/llr_top/views/llr_port.lef"
gds = "build/llr_port/6_final.gds"
lib = { slow = "build/llr_top/views/llr_port_func_full_ss.lib", typical = "build/llr_top/views/llr_port_func_full_tt.lib", fast = "build/llr_top/views/llr_port_func_full_ff.lib" }

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func_full"
sdc = ["sdc/llr_top_func_full.sdc"]

[[mode]]
name = "func_half"
sdc = ["sdc/llr_top_func_half.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["sdc/llr_top_scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched on the database after synthesis"

# PORT BUDGETS
# Scan ports are static in the functional modes; they keep a budget there so
# that no port is unconstrained. In shift every port is timed against scan_clk.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func_full", "func_half"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
