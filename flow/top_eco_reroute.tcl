source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] top_eco_drt.tcl]

# Rip-up passes of the top ECO's route. Each pass takes the wires off every
# net that a marker of the last route names and routes again with the guides
# that the route session's global route saved, so that the router may move
# both sides of each marker. The detailed router does not move a net that
# kept its wires: in run top-eco-4 it held 2,517 markers on 1,143 nets from
# its 14th to its 64th iteration. Three passes at most; what is left goes to
# sign-off's DRC.
set corners {ss tt ff}

read_corners $corners
read_macro_libraries $corners
read_db $build_dir/6_eco_routed.odb
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
read_sdc_strict $sdc_dir/${level}_func_full.sdc
set_layer_parasitics
set_layout_dont_use
set_routing_layers -signal [dict get $level_layers signal] -clock [dict get $level_layers clock]

set drc_report $report_dir/6_eco_route_drc.rpt
for {set pass 1} {$pass <= 3} {incr pass} {
  set nets [marker_nets $drc_report]
  if {![llength $nets]} break
  set unguided 0
  foreach net $nets {
    if {[llength [$net getGuides]] == 0} {
      incr unguided
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {$unguided} {
    error "$unguided of the [llength $nets] nets named by markers have no guides in the database"
  }
  puts "rip-up pass $pass: [llength $nets] nets named by markers unrouted"
  set drc_report $report_dir/6_eco_reroute_${pass}_drc.rpt
  eco_detailed_route $drc_report
}
set left [llength [marker_nets $drc_report]]
puts "nets named by markers after the rip-up passes: $left"
write_db $build_dir/6_eco_rerouted.odb

# FILL
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

global_connect
check_supplies

# FILLED VIEWS
# The database is written ahead of extraction, which drops the router's
# patches. The Vt swaps of flow/top_eco_swap.tcl follow on this database and
# its extraction, and write the ECO's final views.
write_db $build_dir/6_eco_filled.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_eco_filled.spef

foreach corner $corners {
  read_spef -corner $corner $build_dir/6_eco_filled.spef
}
set path $report_dir/6_eco_filled.rpt
report_worst_slack -max -digits 1 > $path
report_worst_slack -min -digits 1 >> $path
report_tns -digits 1 >> $path
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -digits 1 >> $path
  report_checks -path_delay min -scenes $corner -digits 1 >> $path
}
report_checks -path_delay max -scenes ss -group_path_count 60 -format end -digits 1 > $report_dir/6_eco_filled_ends.rpt
report_checks -path_delay min -scenes ff -group_path_count 60 -format end -digits 1 >> $report_dir/6_eco_filled_ends.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/6_eco_filled_electrical.rpt
