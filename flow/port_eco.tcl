source [file join [file dirname [info script]] common.tcl]

# The routed partition is read from its own folder and never written back, so
# make can rebuild it unchanged from its scripts.
set start_dir $project_dir/build/llr_port

# Only the slow corner is loaded, as sign-off loads one corner a session. With
# all three loaded, setup at SS read -2.6 ps on 9 endpoints where sign-off and
# a session of SS alone read -25.1 ps on 87 (run port-route-4), so the repair
# left the misses alone. Hold passes sign-off at every corner in that run.
set corners {ss}

read_corners $corners
read_db $start_dir/6_final.odb
set block [ord::get_db_block]
set_thread_count 4

set_layer_parasitics
set_layout_dont_use
foreach corner $corners {
  read_spef -corner $corner $start_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc_strict $sdc_dir/${level}_func_full.sdc

set timing_report $report_dir/6_eco_start.rpt
report_worst_slack -max -digits 1 > $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_tns -digits 1 >> $timing_report

# NOTHING TO MEND
# A routed partition that meets setup and hold here is written out as it is,
# because the ECO reroutes every net, about an hour, and would change nothing.
set edit [expr {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0}]
puts "setup and hold violations at the start: [expr {$edit ? "yes, ECO edits follow" : "none, database written unchanged"}]"

if {$edit} {
  # The global router follows every change of a cell from here on, Vt swaps
  # included, and stops with signal 11 when it is not started.
  global_route -start_incremental

  # Master of every cell before the edits.
  set start_masters [dict create]
  foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
  }

  # SETUP
  # Only Vt swaps are made, because they keep every footprint.
  repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_last_gasp

  # HOLD AND LAYOUT
  # Hold buffers need room and wires, so the layout is opened only for a hold
  # miss. The global router drops the wires of every net on a swapped cell
  # (179 nets for 57 swaps in run port-route-4), so Vt swaps alone are listed
  # here and made by flow/port_eco_swap.tcl in a session of its own, where
  # the routed wires stay as they are.
  if {[sta::worst_slack -min] >= 0} {
    set swaps [open $build_dir/6_eco_swaps.txt w]
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {$master ne [dict get $start_masters [$inst getName]]} {
        puts $swaps "[$inst getName] $master"
      }
    }
    close $swaps
    exit
  } else {
    # ECO START
    remove_fillers

    # Width of every cell before the edits.
    set start_cells [dict create]
    foreach inst [$block getInsts] {
      dict set start_cells [$inst getName] [[$inst getMaster] getWidth]
    }

    # HOLD
    repair_timing -hold -hold_margin 10 -max_utilization 80 -max_buffer_percent 20

    # LEGALIZATION
    # Every cell that kept its width is locked, so that only new and resized cells
    # move, and placed again afterwards.
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_cells $name]} continue
      if {[[$inst getMaster] getWidth] != [dict get $start_cells $name]} continue
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    detailed_placement -max_displacement {60 60}
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # ROUTING
    # Every signal net loses its wires and keeps its guides, and the router starts
    # afresh from those. With only the changed nets and their neighbours unrouted,
    # the router's first passes took as long as a full route, and it then stopped
    # twice with DRT-1231 on pins of other nets that had kept their wires.
    set added 0
    foreach inst [$block getInsts] {
      if {![dict exists $start_cells [$inst getName]]} {
        incr added
      }
    }
    set rerouted 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
    puts "cells added: $added, nets rerouted: $rerouted"

    set timing_report $report_dir/6_eco_placed.rpt
    report_worst_slack -max -digits 1 > $timing_report
    report_worst_slack -min -digits 1 >> $timing_report
    report_tns -digits 1 >> $timing_report

    global_route -end_incremental -congestion_report_file $report_dir/6_eco_congestion.rpt

    set_routing_layers -signal [dict get $level_layers signal] -clock [dict get $level_layers clock]
    detailed_route -output_drc $report_dir/6_eco_route_drc.rpt -droute_end_iter 64 -save_guide_updates -verbose 1

    # FILL
    set fillers {}
    foreach vt {R L SL} {
      lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
    }
    filler_placement $fillers
    check_placement -verbose

    global_connect
    check_supplies
  }
}

# FINAL VIEWS
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
set timing_report $report_dir/6_eco_final.rpt
report_worst_slack -max -digits 1 > $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_tns -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -violators >> $timing_report
