source [file join [file dirname [info script]] common.tcl]

set mode $::env(REPORT_MODE)
set views $build_dir/views

read_db $build_dir/5_place.odb
read_corners ss
read_liberty -corner ss $platform_dir/lib/NLDM/fakeram7_256x256.lib
read_liberty -corner ss $platform_dir/lib/NLDM/fakeram7_256x32.lib
read_liberty -corner ss $views/llr_port_${mode}_ss.lib
set_layer_parasitics
estimate_parasitics -placement
read_sdc_strict $sdc_dir/llr_top_$mode.sdc
check_constrained 5_place_$mode

# WORST SLACK PER CLOCK
set report [open $report_dir/5_place_timing_$mode.rpt w]
puts $report [format "%-10s %12s %12s %10s" clock "setup WNS" "setup TNS" endpoints]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -to $clock -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $paths]} {
    puts $report [format "%-10s %12s %12s %10d" $name - - 0]
    continue
  }
  set worst inf
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  puts $report [format "%-10s %12.1f %12.1f %10d" $name $worst $total [llength $paths]]
}
close $report

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $report_dir/5_place_paths_$mode.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/5_place_electrical_$mode.rpt

# AREA AND CONGESTION
# Once per database, from the first mode's session. Five rounds of rip-up are
# enough to show where the crossbar overflows, and more only add run time.
if {$mode eq "func_full"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set block_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set block_area [expr {$block_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set free_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu) - $block_area}]
  set report [open $report_dir/5_place_area.rpt w]
  puts $report [format "standard cells %d, %.1f um2, %.1f%% of the %.1f um2 outside the blocks" \
    $cells $cell_area [expr {100.0 * $cell_area / $free_area}] $free_area]
  close $report

  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -allow_congestion -congestion_iterations 5 \
    -congestion_report_file $report_dir/5_place_congestion.rpt
}
