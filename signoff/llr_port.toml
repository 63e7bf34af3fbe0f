include = ["signoff/llr_port.limits.toml", "signoff/llr_port.sources.toml"]
design = "designs/llr_port.json"

# The bench runs the partition where it stands in the top, with the top's
# replay buffer and frame tables.
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"

[files]
synth = "build/llr_port/1_synth.v"
odb = "build/llr_port/6_final.odb"
gds = "build/llr_port/6_final.gds"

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

# PORT BUDGETS
# The specification's split of each core cycle between the top and the
# partition; the PCS budgets follow the port clock of each mode.
[[timing.port]]
name = ["pcs_*"]
modes = ["func_full"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["pcs_*"]
modes = ["func_half"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["core_tx_valid", "core_tx_data*", "core_tx_sop", "core_tx_eop", "core_tx_len*", "core_tx_seq*", "core_tx_tc*", "core_tx_abort"]
modes = ["func_full", "func_half"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = ["core_rx_ready", "core_rx_credit_*"]
modes = ["func_full", "func_half"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["core_tx_free*"]
modes = ["func_full", "func_half"]
output_ns = [0.0, 0.589]

[[timing.port]]
name = ["core_*"]
modes = ["func_full", "func_half"]
output_ns = [0.0, 0.639]

# Scan ports are static in the functional modes; they keep a budget there so
# that no port is unconstrained. In shift every port is timed against scan_clk.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func_full", "func_half"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
