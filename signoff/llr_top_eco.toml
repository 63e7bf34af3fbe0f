include = ["signoff/llr_top.limits.toml", "signoff/llr_top.sources.toml", "signoff/llr_top.crossings.toml"]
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

# The ECO starts from the top's global route and routes every net. It repairs
# setup and hold: Vt swaps, before and after its route, and hold buffers. The
# switch-core credit feedthroughs' repeaters are placed again along their runs
# and new cells are legalized, so placement is not held. The clock tree changes at the two hclk leaves of the register
# file, which get a buffer for each group of registers, and after the route at
# the clk_core leaves whose far sinks see a slow edge, which get a second
# buffer, so it is not held either. Pins and outline are.
[frozen]
start = "build/llr_top/6_3_global_route.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "last timing and electrical repair of closure, from the top's global route to a route of every net and fixes on its extraction"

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
# In signoff/llr_top.crossings.toml, which both of the top's configurations include.

# AHB-LITE BITS
# No register holds a writable field above bit 15, so the upper write data is
# never read, and only word-aligned accesses are decoded. A transfer starts on
# htrans[1], which NONSEQ and SEQ share.
[[allow]]
what = "unread_input"
names = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "register fields end at bit 15, accesses are word-aligned, and a transfer is told by htrans[1] alone (Interface, Registers)"

# Every register field lies in bits 15:0, and above them only the ID value
# 0x4C4C5201 sets bits (18, 19, 22, 26, 27 and 30). The remaining read-data
# bits are 0 at every address, and the block never gives an ERROR response.
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]", "ahb_hresp"]
reason = "no register field and no ID bit lies on these bits, which read 0 at every address, and an undefined address reads 0 and ignores writes instead of an ERROR response (Interface, Registers)"
