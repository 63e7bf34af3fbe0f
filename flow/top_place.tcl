source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] regions.tcl]

read_corners ss
read_liberty -corner ss $platform_dir/lib/NLDM/fakeram7_256x256.lib
read_liberty -corner ss $platform_dir/lib/NLDM/fakeram7_256x32.lib
read_liberty -corner ss $build_dir/views/llr_port_func_full_ss.lib
read_db $build_dir/4_pdn.odb
set block [ord::get_db_block]

# CONSTRAINTS
# func_full is the placement mode: its port clocks are the faster ones and its
# PCS budget the tighter one.
read_sdc_strict $sdc_dir/llr_top_func_full.sdc
check_constrained func_full
check_macros
set_layer_parasitics
set_layout_dont_use

# PORT BUFFERS
# Every switching port gets a buffer. The test controls are held by case
# analysis in this mode, and buffer_ports and repair_design pass over such
# nets, which left scan_en with 10,476 loads on one wire. The case analysis
# is lifted while they run.
set pcs_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "llr_port"} continue
    set pin_box [$iterm getBBox]
    set partition_box [$inst getBBox]
    if {[$pin_box yMin] - [$partition_box yMin] < [$partition_box yMax] - [$pin_box yMax]} {
      lappend pcs_ports [$bterm getName] [$inst getName]
    }
  }
}

set test_controls [get_ports {scan_en scan_mode scan_clk}]
unset_case_analysis $test_controls
buffer_ports -inputs -outputs -buffer_cell $buffer_cell
set_case_analysis 0 $test_controls

# The buffer of a pin on the PCS side is held in the strip under its
# partition, between the die edge and the partition pin.
set strips [dict create]
foreach name {u_port0 u_port1 u_port2 u_port3} {
  set box [[$block findInst $name] getBBox]
  set region [odb::dbRegion_create $block pcs_$name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] [[$block getCoreArea] yMin] [$box xMax] [$box yMin]
  dict set strips $name [odb::dbGroup_create $region pcs_$name]
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set strip_buffers 0
foreach {port partition} $pcs_ports {
  if {$port in $clock_ports} continue
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "llr_port"} {
      error "$port still meets $partition with no buffer between"
    }
    [dict get $strips $partition] addInst $inst
    incr strip_buffers
  }
}
puts "PCS port buffers held in the strips: $strip_buffers"

# TIE CELLS
# One TIEHI cell drove its loads across the die, and that net had the worst
# slew of runs top-route-2 and top-route-3 (up to 1,762 ps at port 3's staging
# row registers). Each load gets a tie cell of its own.
foreach tie [list $tie_high $tie_low] {
  repair_tie_fanout -separation 1 [lindex [get_lib_pins */[lindex $tie 0]/[lindex $tie 1]] 0]
}

# CORE RESET SYNCHRONIZER
# The registered ready outputs are gated by the synchronized core reset. Left
# to the placer, u_core_reset sat in bank 1's channel at the middle of its
# 13,000 loads, and the ready outputs missed setup at placement by up to
# 81 ps (run top-gr-2). Moved there after global placement, it left the
# buffers of its net behind and missed by 162 ps. It is placed beside its pin
# on the north edge, between the boundary strips of ports 1 and 2, before
# global placement, so that its tree is built from there.
set core [$block getCoreArea]
set pin_box [[$block findBTerm rst_core_n] getBBox]
set reset_x [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax] - 2000)}]
set reset_y [expr {[$core yMax] - 2000}]
set reset_cells {}
foreach inst [$block getInsts] {
  if {[string match u_core_reset.* [$inst getName]]} {
    $inst setLocation $reset_x $reset_y
    $inst setPlacementStatus FIRM
    lappend reset_cells $inst
  }
}
if {![llength $reset_cells]} {
  error "no u_core_reset cells in the netlist"
}

# GLOBAL PLACEMENT
# The staging regions are 16% full. At a target density of 0.6 each port's
# staging packed into a wedge at the foot of its bank channel, and every
# crossbar bus entered the channel mouths in the top 60 um of the band, where
# global route overflowed (run top-route-3). At 0.35 the staging takes the
# band's height and the buses spread with it. Regions that are fuller than
# the target, such as the boundary strips, are placed at their own fill.
set density 0.35
global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1

foreach inst $reset_cells {
  $inst setPlacementStatus PLACED
}

# CLOCK ROOTS AT THEIR PINS
# Each top test mux is moved next to its clock pin, so that the tree starts at
# the pin. The placer put the clk_core mux 170 um from its pin, about 190 ps
# of insertion ahead of the tree.
foreach {mux pin} {u_core_clock_mux clk_core u_ahb_clock_mux hclk} {
  set pin_box [[$block findBTerm $pin] getBBox]
  set x [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax] - 1000)}]
  foreach cell {u_mux u_mode_inv} {
    set inst [$block findInst $mux.$cell]
    if {$inst eq "NULL"} {
      error "no $mux.$cell in the netlist"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "$mux placed at [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]"
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
unset_case_analysis $test_controls
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_controls

# LEGALIZATION
join_regions $block

# Long-wire repeaters can land over a partition, 40 um from the nearest row,
# so the legalizer may move a cell up to 60 um.
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement {60 60}
optimize_mirroring
check_placement -verbose

# The test muxes stay where they were legalized, beside their pins.
foreach name {u_core_clock_mux.u_mux u_core_clock_mux.u_mode_inv u_ahb_clock_mux.u_mux u_ahb_clock_mux.u_mode_inv} {
  [$block findInst $name] setPlacementStatus FIRM
}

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
