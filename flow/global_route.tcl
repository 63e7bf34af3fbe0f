source [file join [file dirname [info script]] common.tcl]

read_corners {ss ff}
read_macro_libraries {ss ff}
read_db $build_dir/6_2_hold.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc_strict $sdc_dir/${level}_func_full.sdc
set_layer_parasitics
set_layout_dont_use

# GLOBAL ROUTE
# M2 and M3 carry the pin access and the short local nets, so they keep more
# room for the detailed router than the upper layers. With 0.45 on M2, 0.35 on
# M3 and 0.2 above, the partition overflowed at its PCS pins (312 edges, south
# edge x = 50 to 80 um), while the whole grid was used to only 36%.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-[dict get $level_layers top] 0.1
global_route -congestion_iterations 50 -congestion_report_file $report_dir/6_3_congestion.rpt -verbose

# REPAIR ON ROUTED ESTIMATES
estimate_parasitics -global_routing

# PCS INPUT HOLD PADS
# The PCS inputs get their hold delay at the clock-tree stage, on placement
# parasitics. After routing those pads gave up to 154 ps more hold slack at FF
# than needed, and each delay cell costs 2.9 times as much at SS, so the
# longest input failed setup by 48 ps (run port-route-2). Every input's chain
# of hold cells is cut back here to what hold needs with 15 ps to spare, on the
# routed estimate: whole cells are removed first, and then cells are swapped
# for BUFx2, counted at 12 ps, while the slack allows. The hold repair below
# adds back anything short.
if {$level eq "llr_port"} {
  proc pad_chain {net} {
    set chain {}
    while {1} {
      set loads {}
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal]} {
          lappend loads $sink
        }
      }
      if {[llength $loads] != 1} break
      set inst [[lindex $loads 0] getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match HB* $master]} break
      if {[string match hold* [$inst getName]]} {
        lappend chain $inst
      }
      set net [[$inst findITerm Y] getNet]
    }
    return $chain
  }

  proc pin_delay_min {inst} {
    set name [$inst getName]
    set delays {}
    foreach edge {rise fall} {
      lappend delays [expr {[get_property [get_pins $name/Y] arrival_min_$edge] - [get_property [get_pins $name/A] arrival_min_$edge]}]
    }
    return [tcl::mathfunc::max {*}$delays]
  }

  global_route -start_incremental
  set spare 15.0
  set short_delay 12.0
  set trimmed {}
  set shortened {}
  foreach bterm [$block getBTerms] {
    if {![string match pcs_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
    set chain [pad_chain [$bterm getNet]]
    if {![llength $chain]} continue
    set slack [get_property [get_pins [[lindex $chain end] getName]/Y] slack_min]
    set cuts {}
    foreach inst $chain {
      lappend cuts [list [pin_delay_min $inst] $inst]
    }
    set kept {}
    foreach cut [lsort -real -decreasing -index 0 $cuts] {
      lassign $cut delay inst
      if {$slack - $delay >= $spare} {
        set slack [expr {$slack - $delay}]
        lappend trimmed [$inst getName]
      } else {
        lappend kept $cut
      }
    }
    foreach cut $kept {
      lassign $cut delay inst
      if {$slack - ($delay - $short_delay) >= $spare} {
        set slack [expr {$slack - ($delay - $short_delay)}]
        lappend shortened [$inst getName]
      }
    }
  }
  set instances_before [llength [$block getInsts]]
  # One cell a call: with two cells of one chain in a single call, the second
  # one's input net had already been merged away, and the router stopped with
  # signal 11 in GlobalRouter::removeNet (run port-route-6).
  foreach name $trimmed {
    remove_buffers $name
  }
  if {[llength [$block getInsts]] != $instances_before - [llength $trimmed]} {
    error "remove_buffers took [expr {$instances_before - [llength [$block getInsts]]}] cells, not [llength $trimmed]"
  }
  foreach name $shortened {
    replace_cell [get_cells $name] [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
  }
  global_route -end_incremental -congestion_report_file $report_dir/6_3_congestion_trim.rpt
  puts "PCS input hold cells removed: [llength $trimmed], swapped for BUFx2: [llength $shortened]"
  estimate_parasitics -global_routing
}

# scan_mode is held low in this mode, and the resizer leaves a constant net
# alone. On the routed wire its net to the south test mux still reached 330 ps
# of slew (run port-route-3), so the hold is lifted for the electrical repair
# here too, as at placement.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -max_utilization 80 -sequence unbuffer,sizeup,swap,buffer
repair_timing -hold -hold_margin 10 -max_utilization 85 -max_buffer_percent 20

global_route -start_incremental
detailed_placement -max_displacement {60 60}
global_route -end_incremental -congestion_report_file $report_dir/6_3_congestion_incremental.rpt
check_placement -verbose

global_connect
check_supplies

estimate_parasitics -global_routing
set timing_report $report_dir/6_3_global_route.rpt
report_worst_slack -max -digits 1 > $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_tns -digits 1 >> $timing_report

write_db $build_dir/6_3_global_route.odb
