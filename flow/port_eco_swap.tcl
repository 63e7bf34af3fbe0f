source [file join [file dirname [info script]] common.tcl]

# The Vt swaps that flow/port_eco.tcl listed are made on the routed partition
# without the global router, so that every wire stays.
read_db $project_dir/build/llr_port/6_final.odb
set block [ord::get_db_block]

set swaps [open $build_dir/6_eco_swaps.txt]
set count 0
while {[gets $swaps line] >= 0} {
  lassign [split $line " "] name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "swap list names $name, which the partition does not hold"
  }
  set new_master [[ord::get_db] findMaster $master]
  if {[$new_master getWidth] != [[$inst getMaster] getWidth]} {
    error "$name: $master does not keep the footprint"
  }
  $inst swapMaster $new_master
  incr count
}
close $swaps
puts "Vt swaps made: $count"

# FINAL VIEWS
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

read_corners ss
set_layer_parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_sdc_strict $sdc_dir/${level}_func_full.sdc
set timing_report $report_dir/6_eco_final.rpt
report_worst_slack -max -digits 1 > $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_tns -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -violators >> $timing_report
