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
# partition. The PCS budgets follow the port clock of each mode and count from
# the clock pin, where the PHY launches and captures.
[[timing.port]]
name = ["pcs_*"]
modes = ["func_full"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
against = "pin"

[[timing.port]]
name = ["pcs_*"]
modes = ["func_half"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
against = "pin"

[[timing.port]]
name = ["core_tx_valid"]
modes = ["func_full", "func_half"]
input_ns = [0.025, 0.7]

[[timing.port]]
name = ["core_tx_data*", "core_tx_sop", "core_tx_eop", "core_tx_len*", "core_tx_seq*", "core_tx_tc*", "core_tx_abort"]
modes = ["func_full", "func_half"]
input_ns = [0.025, 0.5]

[[timing.port]]
name = ["core_rx_ready"]
modes = ["func_full", "func_half"]
input_ns = [0.025, 0.6]

[[timing.port]]
name = ["core_rx_credit_*"]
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

# CLOCK-DOMAIN CROSSINGS
# Every crossing between clk_core and the port clock, and every asynchronous
# input, as the Specification's "Crossings" section lists them.
[[crossing]]
scheme = "synchroniser"
from = ["u_link_sync.ack_gray", "u_link_sync.busy_port", "u_link_sync.crc_toggle", "u_link_sync.credit_gray", "u_link_sync.drop_toggle", "u_link_sync.init_ack_toggle", "u_link_sync.init_toggle", "u_link_sync.link_up_port", "u_link_sync.nack_ack_toggle", "u_link_sync.nack_toggle", "u_link_sync.rate_half_port", "u_link_sync.rate_req_port", "u_link_sync.u_rx_credit.returned_gray", "u_rx_fifo.read_gray", "u_rx_fifo.write_gray", "u_tx_fifo.read_gray", "u_tx_fifo.write_bin[3]", "u_tx_fifo.write_gray"]
reason = "Gray pointers, Gray-coded counters, toggles and levels into two-flop synchronizers; synthesis merges the top bit of each binary pointer with its Gray code"

[[crossing]]
scheme = "synchroniser"
from = ["core_rate_ack", "core_clk_half"]
reason = "asynchronous core-side pins into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_sync.tag_core"]
reason = "restart tag into a two-flop synchronizer per bit; it changes only within 3 core cycles of a reset pin falling, while the port side is held in reset for at least 8 port cycles, so every bit has settled before the port reads it"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_rate_mux.u_select_held"]
modes = ["func_half"]
reason = "the rate mux's held select on clk_pf into the clk_ph side's two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_clock_reset.u_rate_mux.u_select_held"]
modes = ["func_full", "func_half"]
reason = "the core reset sets the mux's held select at once, so the mux returns to clk_pf; at the release its input equals the set value whatever the select from the rescale controller, because the held select keeps its own value until u_release_second, a reset synchronizer on clk_pf, rises two edges after the release"

[[crossing]]
scheme = "other"
from = ["rst_port_n", "rst_core_n"]
modes = ["scan_shift"]
reason = "in scan shift scan_mode bypasses the reset synchronizers, and the tester holds every reset inactive"

[[crossing]]
scheme = "reset"
from = ["rst_port_n", "rst_core_n", "u_clock_reset.u_rate_mux.u_status"]
modes = ["func_full", "func_half"]
reason = "resets assert asynchronously and are released through reset synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.storage", "u_tx_fifo.storage"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_link_sync.base_hold", "u_link_sync.credit_offset", "u_link_sync.ack_offset", "u_link_sync.nack_hold"]
reason = "held data, taken on the edge of a synchronized toggle (init, init acknowledge, NACK)"

[[crossing]]
scheme = "other"
from = ["pcs_rate_req", "pcs_rate_half"]
reason = "PHY levels that change only with the PHY's rate request, taken on the port clock and then synchronized to clk_core by u_link_sync.u_level_sync; the port-side flop is a single stage"
