# Clock-domain crossings of the top, read by both of its sign-off
# configurations (llr_top.toml and llr_top_eco.toml), which include this file.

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
scheme = "synchroniser"
from = ["u_core_reset.u_second", "u_ahb_reset.u_second"]
reason = "each side's synchronized reset enters a two-flop synchronizer on the other side's clock (u_regs.u_core_ready_sync on hclk, u_regs.u_bus_ready_sync on clk_core) and reaches nothing else there: the bus side sends no request while the core is in reset, and the core carries out no access while the bus side is in reset"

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
from = ["rst_port*_n", "pcs*_rate_req", "pcs*_rate_half", "g_port[*].u_rescale.rate_ack", "g_port[*].u_rescale.clk_half", "scan_in*", "pcs*_tx_ready", "pcs*_rx_valid", "pcs*_rx_sop", "pcs*_rx_len", "pcs*_rx_eop", "pcs*_rx_data"]
reason = "pins of a partition, whose own sign-off run checks the synchronizers and port-clock registers behind them (run port-route-6); its view times these pins against both port clocks. The partition's outputs reach the top's ports through the top's port buffers on their own port clock, so they cross nothing here"

