include = ["signoff/llr_top.limits.toml", "signoff/llr_top.sources.toml"]
name = "llr_top_eco"
design = "designs/llr_top.json"

# The top is read flat with four partitions and twelve macros, so every tool
# gets three times its usual time.
patience = 3

[files]
synth = "build/llr_top/1_synth.v"
odb = "build/llr_top_eco/6_final.odb"
gds = "build/llr_top_eco/6_final.gds"

# The top's ECO holds the partition after its own ECO, and is timed by the
# top's views, written from that database. The partition's run is its ECO
# configuration.
[[macro]]
name = "llr_port"
lef = "build/llr_top/views/llr_port.lef"
gds = "build/llr_port_eco/6_final.gds"
lib = { slow = "build/llr_top/views/llr_port_ss.lib", typical = "build/llr_top/views/llr_port_tt.lib", fast = "build/llr_top/views/llr_port_ff.lib" }
report = "build/signoff/llr_port_eco/report.json"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"

# The ECO repairs setup and hold on the routed top: Vt swaps, before and after
# its route, and hold buffers. The switch-core credit feedthroughs' repeaters
# are placed again along their runs and new cells are legalized, so placement
# is not held. The clock tree changes at the two hclk leaves of the register
# file, which get a buffer for each group of registers, so it is not held
# either. Pins and outline are.
[frozen]
start = "build/llr_top/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "last timing and electrical repair of closure on the routed top, with extracted parasitics"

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
# Scan ports are static in the functional modes. They keep a budget there so
# that no port is unconstrained, and the outputs, which the tester samples only
# in shift, get 100 ps. In shift every port is timed against
# scan_clk, and the tester strobes the outputs 1 ns before the next edge.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func_full", "func_half"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [1.0, 2.0]

# CLOCK-DOMAIN CROSSINGS
# The top's own crossings between hclk and clk_core. Crossings into and out of
# a partition pin are checked inside the partition by its own run, which sees
# the synchronizers behind the pin.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge_toggle", "u_regs.request_toggle"]
reason = "request and acknowledge toggles of the register access handshake into two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ahb_n"]
modes = ["scan_shift"]
reason = "in scan shift scan_mode bypasses the reset synchronizers, and the tester holds every reset inactive"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_port*.rst_core_n"]
reason = "the core reset of each partition, released through its own reset synchronizer, which the partition's sign-off run checks (run port-route-1)"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ahb_n"]
modes = ["func_full", "func_half"]
reason = "resets assert asynchronously and are released through reset synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_hold", "u_regs.held_write", "u_regs.held_wdata", "u_regs.held_address"]
reason = "held register access data, taken on the edge of a synchronized toggle"

[[crossing]]
scheme = "other"
from = ["u_core_reset.u_second"]
reason = "the core reset asserts hreadyout low at once, as its own assertion does; its release is taken through u_regs.u_core_ready_sync"

[[crossing]]
scheme = "reset"
from = ["rst_port*_n"]
to = ["g_port[*].u_tx_skid_reset.*"]
modes = ["func_full", "func_half"]
reason = "each port reset also enters a clk_core reset synchronizer beside its transmit boundary buffer, asserted asynchronously and released synchronously"

[[crossing]]
scheme = "other"
from = ["rst_port*_n"]
to = ["g_port[*].u_tx_skid_reset.*"]
modes = ["scan_shift"]
reason = "in scan shift scan_mode bypasses the reset synchronizers, and the tester holds every reset inactive"

[[crossing]]
scheme = "other"
from = ["rst_port*_n", "pcs*_rate_req", "pcs*_rate_half", "g_port[*].u_rescale.rate_ack", "g_port[*].u_rescale.clk_half", "scan_in*", "pcs*_tx_ready", "pcs*_rx_valid", "pcs*_rx_sop", "pcs*_rx_len", "pcs*_rx_eop", "pcs*_rx_data", "u_port*.scan_out*", "u_port*.pcs_tx_valid", "u_port*.pcs_tx_sop", "u_port*.pcs_tx_len", "u_port*.pcs_tx_eop", "u_port*.pcs_tx_data", "u_port*.pcs_rx_ready", "u_port*.pcs_rate_ack"]
reason = "pins of a partition, whose own sign-off run checks the synchronizers and port-clock registers behind them (run port-route-1); its view times these pins against both port clocks"

# AHB-LITE BITS
# No register holds a writable field above bit 15, so the upper write data is
# never read, and only word-aligned accesses are decoded. A transfer starts on
# htrans[1], which NONSEQ and SEQ share.
[[allow]]
what = "unread_input"
names = ["ahb_hwdata[*]", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "register fields end at bit 15, accesses are word-aligned, and a transfer is told by htrans[1] alone (Interface, Registers)"

# Read-data bits above every register's fields read 0, and the block never
# gives an ERROR response.
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[*]", "ahb_hresp"]
reason = "bits above every register's fields read 0, and an undefined address reads 0 and ignores writes instead of an ERROR response (Interface, Registers)"
