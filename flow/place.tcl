source [file join [file dirname [info script]] common.tcl]

read_platform
read_corners ss
read_db $build_dir/4_pdn.odb
set block [ord::get_db_block]

# CONSTRAINTS
# func_full is the placement mode: its port clock is the faster one and its PCS
# budget the tighter one.
read_sdc_strict $sdc_dir/${level}_func_full.sdc
check_constrained func_full
check_macros
set_layer_parasitics
set_layout_dont_use

# PORT BUFFERS
# buffer_ports skips the inputs that case analysis holds, so the three scan
# controls get theirs here. scan_clk drives both test muxes and takes a clock
# buffer. insert_buffer appends a number to each name, so every buffer is found
# again as the only load of its pin.
buffer_ports -inputs -outputs -buffer_cell $buffer_cell

set held_ports [dict create \
  scan_clk BUFx12f_ASAP7_75t_SL \
  scan_mode BUFx8_ASAP7_75t_R \
  scan_en BUFx4_ASAP7_75t_R]
dict for {port cell} $held_ports {
  set bterm [$block findBTerm $port]
  insert_buffer -buffer_cell $cell -net [get_nets [[$bterm getNet] getName]] \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    error "$port drives [llength $loads] pins after its port buffer"
  }
  puts "[[[lindex $loads 0] getInst] getName] buffers $port"
}

# TX FIFO INPUT BUFFERS
# Each core_tx input fans out to its bit in all 8 TX FIFO entries, 7 to 50 um
# below the pins. Left to the placer, the input buffer sits beside those flops,
# and the port's driver then carries the long wire alone (88 ps at SS against 42
# on a near bit), so the bits' hold and setup windows no longer overlap. The
# buffers are held in a strip of 12 rows under the core_tx pins instead.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tx_buffers {}
set strip_left [$core xMax]
set strip_right [$core xMin]
foreach bterm [$block getBTerms] {
  if {![string match core_tx_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    error "[$bterm getName] drives [llength $loads] pins after buffer_ports"
  }
  lappend tx_buffers [[lindex $loads 0] getInst]
  set pin_x [[$bterm getBBox] xCenter]
  set strip_left [expr {min($strip_left, $pin_x)}]
  set strip_right [expr {max($strip_right, $pin_x)}]
}
set strip_left [expr {max([$core xMin], $strip_left - round(0.3 * $dbu))}]
set strip_right [expr {$strip_right + round(0.3 * $dbu)}]
set strip_bottom [expr {[$core yMax] - round(12 * 0.27 * $dbu)}]
set strip [odb::dbRegion_create $block tx_input_buffers]
odb::dbBox_create $strip $strip_left $strip_bottom $strip_right [$core yMax]
$strip setRegionType INCLUSIVE
set strip_group [odb::dbGroup_create $strip tx_input_buffers]
foreach inst $tx_buffers {
  $strip_group addInst $inst
}
puts "[llength $tx_buffers] core_tx input buffers held under their pins"

# CORE-SIDE PORT REGISTERS IN SLVT
# The TX FIFO storage and the RX FIFO output register sit on the core-side
# budgets, where setup at SS and hold at FF leave almost no common window. In
# SLVT a storage flop gained 17 ps of setup and 7 ps of hold, and an output
# register 9 ps on core_rx_ready and 44 ps on its output (run port-gr-4). The
# 2,566 flops raise the SLVT share by about 6 points.
set slvt_flops 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_tx_fifo.storage* $name] && ![string match u_rx_fifo.core_rx_* $name]} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF\w+)_ASAP7_75t_R$} $master -> base]} continue
  $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  incr slvt_flops
}
if {$slvt_flops < 2560} {
  error "only $slvt_flops TX FIFO and RX output flops found for SLVT"
}
puts "core-side port registers in SLVT: $slvt_flops"

# GLOBAL PLACEMENT
# The target density sits a little above the 58% utilization, so that the placer
# spreads the cells evenly and leaves room for repair buffers.
set density 0.65
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1

# ELECTRICAL AND TIMING REPAIR
# Setup repair runs already with ideal clocks, because the core-side budgets leave
# paths that the tree will not help. Utilization is capped so that the core keeps
# room for the tree and hold buffers.
estimate_parasitics -placement

# scan_en and scan_mode are held low in this mode, and the resizer leaves a
# constant net alone. The hold is lifted for the electrical repair, so that
# scan_en gets its buffer tree to every scan flop and clock gate, and scan_mode
# its buffers on the 150 um to the south test mux (330 ps of slew without them),
# and put back before timing repair.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -max_utilization 70

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
global_connect
check_supplies
check_macros

write_db $build_dir/5_place.odb
write_def $build_dir/5_place.def

# FLOW SETTINGS
# The floorplan check holds these against the specification's layers and targets.
set core [$block getCoreArea]
set settings [open $build_dir/5_place.json w]
puts $settings [format {{"level": "%s", "signal_layers": "%s", "clock_layers": "%s", "top_layer": "%s", "supply_layer": "%s", "density": %s, "core_um2": %.3f}} \
  $level [dict get $level_layers signal] [dict get $level_layers clock] [dict get $level_layers top] \
  [dict get $level_layers supply] $density \
  [expr {[$core dx] * [$core dy] / pow([$block getDbUnitsPerMicron], 2)}]]
close $settings
