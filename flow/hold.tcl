source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] regions.tcl]

# One mode is loaded in each session, since a later SDC cannot take back the case
# analysis and disabled arcs of an earlier one. The tree is shared, so only hold
# is repaired here, and the setup of the main mode is checked again at routing.
set mode $::env(MODE)
set source_db $::env(SOURCE_DB)
set target_db $::env(TARGET_DB)

read_corners {ss ff}
read_macro_libraries {ss ff} $mode
read_db $build_dir/$source_db
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc_strict $sdc_dir/${level}_$mode.sdc
set_layer_parasitics
set_layout_dont_use
estimate_parasitics -placement

# SHIFT CLOCK AT THE AHB-LITE REGISTERS
# In shift, scan_clk reaches the hclk tree through the AHB-Lite test mux beside
# its pin, some 600 ps before it reaches the clk_core registers through their
# mux at the north edge, and sign-off holds the AHB-Lite port registers within
# 500 ps of the mean. Delay buffers on the mux's scan_clk input move the hclk
# tree onto the mean in shift, and leave hclk as it was.
proc tree_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|ICG)} $master]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend found {*}[tree_registers [$term getNet]]
        }
      }
    } else {
      lappend found [string map {\\ {}} [$inst getName]]
    }
  }
  return $found
}

# SHIFT CLOCK AT THE PARTITIONS
# The scan_clk trunk of the tree stage must reach the partitions' scan_clk pins
# earlier than the top's registers by the partition's own shift insertion,
# which its view gives. Delay buffers go at the root of whichever side is early,
# the trunk's third buffer, where the top's feed has left it, or the scan input
# of the clk_core test mux.
proc shift_register_mean {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -rise_clock scan_clk] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq "llr_port" || [string match fakeram* $master] || [string match ICG* $master]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    lappend arrivals $arrival
  }
  if {![llength $arrivals]} {
    error "no top register found under scan_clk"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc delay_ahead {iterm name x y} {
  global block dbu
  set input [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
}

if {$level eq "llr_top" && $mode eq "scan_shift"} {
  source [file join [file dirname [info script]] clock_latency.tcl]
  set shift_insertion [partition_insertion $build_dir/views/llr_port_scan_shift_ss.lib scan_clk]
  set dbu [$block getDbUnitsPerMicron]
  set roots [dict create partitions [[$block findInst scan_trunk_2] findITerm A] \
    top [[$block findInst u_core_clock_mux.u_mux] findITerm B1]]
  set chain_length 0
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set top_mean [shift_register_mean]
    set pin_arrivals [lmap index {0 1 2 3} {get_property [get_pins u_port$index/scan_clk] arrival_max_rise}]
    set partition_mean [expr {[tcl::mathop::+ {*}$pin_arrivals] / 4.0 + $shift_insertion}]
    set early [expr {$top_mean - $partition_mean}]
    puts [format "partition shift round %d: top registers %.1f ps, partition pins %s, partition registers %.1f ps, %.1f ps early, %d delay buffers" \
      $round $top_mean [lmap value $pin_arrivals {format %.1f $value}] $partition_mean $early $chain_length]
    if {abs($early) < 12.0} break

    set count [expr {max(1, int(abs($early) / 25.0))}]
    if {$chain_length + $count > 40} {
      puts "partition shift: the chains are held to 40 buffers, [format %.1f $early] ps left"
      break
    }
    set iterm [dict get $roots [expr {$early > 0 ? "partitions" : "top"}]]
    lassign [[$iterm getInst] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      delay_ahead $iterm partition_shift_delay_$chain_length \
        [expr {$x / double($dbu) + 1.0 + $index}] [expr {$y / double($dbu) + 0.54}]
      incr chain_length
    }
  }
  estimate_parasitics -placement
  report_check_types -max_slew -violators > $report_dir/6_2_scan_shift_slew.rpt
  foreach index {0 1 2 3} {
    set pin [get_pins u_port$index/scan_clk]
    puts [format "u_port%d/scan_clk: arrival %.1f ps, slew %.1f ps" $index \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
  }
}

if {$level eq "llr_top" && $mode eq "scan_shift"} {
  set mux [$block findInst u_ahb_clock_mux.u_mux]
  set ahb_registers [dict create]
  foreach name [tree_registers [[$mux findITerm Y] getNet]] {
    dict set ahb_registers $name 1
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign [$mux getLocation] mux_x mux_y
  set chain_length 0
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set top_arrivals {}
    set ahb_arrivals {}
    foreach pin [all_registers -clock_pins -rise_clock scan_clk] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {$master eq "llr_port" || [string match fakeram* $master] || [string match ICG* $master]} continue
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
      lappend top_arrivals $arrival
      if {[dict exists $ahb_registers [string map {\\ {}} [get_full_name $cell]]]} {
        lappend ahb_arrivals $arrival
      }
    }
    if {![llength $ahb_arrivals]} {
      error "no register of the hclk tree found under scan_clk"
    }
    set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
    set ahb_mean [expr {[tcl::mathop::+ {*}$ahb_arrivals] / [llength $ahb_arrivals]}]
    set early [expr {$top_mean - $ahb_mean}]
    puts [format "shift round %d: top registers %.1f ps, hclk tree registers %.1f ps (%d), %.1f ps early, %d delay buffers" \
      $round $top_mean $ahb_mean [llength $ahb_arrivals] $early $chain_length]
    if {$early < 60.0} break

    set count [expr {max(1, int($early / 30.0))}]
    if {$chain_length + $count > 40} {
      puts "shift: the chain is held to 40 buffers, [format %.1f $early] ps left"
      break
    }
    for {set index 0} {$index < $count} {incr index} {
      set input [[$mux findITerm B1] getNet]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] shift_clock_delay_$chain_length]
      set output [odb::dbNet_create $block shift_clock_delay_${chain_length}_out]
      [$mux findITerm B1] disconnect
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      [$mux findITerm B1] connect $output
      $buffer setLocation [expr {$mux_x + round((1.0 + $chain_length % 10) * $dbu)}] \
        [expr {$mux_y + round(($chain_length / 10) * 0.27 * $dbu)}]
      $buffer setPlacementStatus PLACED
      incr chain_length
    }
  }
}

# HOLD REPAIR
if {$level eq "llr_top"} {
  keep_pcs_nets $block
}
repair_timing -hold -hold_margin 10 -max_utilization 80 -max_buffer_percent 20
join_regions $block
detailed_placement -max_displacement {60 60}
check_placement -verbose

global_connect
check_supplies

set timing_report $report_dir/[file rootname $target_db].rpt
report_worst_slack -max -digits 1 > $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_tns -digits 1 >> $timing_report

write_db $build_dir/$target_db
