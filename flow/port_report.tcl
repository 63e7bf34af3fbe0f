source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)
read_platform
read_corners ss
read_db $build_dir/5_place.odb
read_sdc_strict $sdc_dir/${level}_$mode.sdc
check_constrained $mode $report_dir/2_scan.rpt
set_layer_parasitics
estimate_parasitics -placement

set report [open $report_dir/5_place_$mode.rpt w]

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc instance_of {pin} {
  set name [get_full_name $pin]
  set cut [string last / $name]
  return [expr {$cut < 0 ? "" : [string range $name 0 [expr {$cut - 1}]]}]
}

proc unit_of {instance} {
  set cut [string first . $instance]
  return [expr {$cut < 0 ? "llr_port" : [string range $instance 0 [expr {$cut - 1}]]}]
}

# Register and bus names without their bit indices, to group endpoints.
proc bus_family {name} {
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub {\$_[A-Z0-9_]+_} $name {} name
  return $name
}

# SLACK PER PATH GROUP
set groups {}
set families {}
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} continue
  foreach side {max min} {
    # Path ends last only until the next search, so each answer is read at once.
    set worst_end [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1]
    if {![llength $worst_end]} continue
    set worst [[lindex $worst_end 0] slack]
    set failing [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path_end $failing {
      set slack [$path_end slack]
      set total [expr {$total + $slack}]
      if {$side eq "max"} {
        set family [list $group [bus_family [get_full_name [[[$path_end path] start_path] pin]]] \
          [bus_family [get_full_name [$path_end pin]]]]
        dict lappend families $family $slack
      }
    }
    lappend groups [list $group $side [ps $worst] [ps $total] [llength $failing]]
  }
}

puts $report "mode $mode, corner ss, placement parasitics, ideal clocks\n"
puts $report [format "%-14s %-5s %10s %12s %8s" group check wns_ps tns_ps failing]
set summary {}
foreach row $groups {
  puts $report [format "%-14s %-5s %10s %12s %8d" {*}$row]
  lassign $row group side worst total failing
  lappend summary [format {{"group": "%s", "check": "%s", "wns_ps": %s, "tns_ps": %s, "failing": %d}} \
    $group [expr {$side eq "max" ? "setup" : "hold"}] $worst $total $failing]
}

# WORST PATHS
# For each clock, the ten worst setup endpoints with their start, logic depth and
# unit, so that a long path can be taken back to its RTL.
puts $report "\nworst setup paths per clock"
puts $report [format "%-9s %8s %5s  %-12s %-12s %s" clock slack_ps depth start_unit end_unit "startpoint -> endpoint"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {$name ni [sta::path_group_names]} continue
  foreach path_end [find_timing_paths -path_group $name -path_delay max -group_path_count 10 -endpoint_path_count 1] {
    set path [$path_end path]
    set start_pin [[$path start_path] pin]
    set end_pin [$path_end pin]
    set cells {}
    foreach pin [$path pins] {
      set instance [instance_of $pin]
      if {$instance ne "" && $instance ni $cells} {
        lappend cells $instance
      }
      if {$pin eq $start_pin} break
    }
    set depth [expr {[llength $cells] - ([instance_of $start_pin] ne "") - ([instance_of $end_pin] ne "")}]
    puts $report [format "%-9s %8s %5d  %-12s %-12s %s -> %s" $name [ps [$path_end slack]] $depth \
      [unit_of [instance_of $start_pin]] [unit_of [instance_of $end_pin]] \
      [get_full_name $start_pin] [get_full_name $end_pin]]
  }
}

# FAILING ENDPOINTS BY FAMILY
puts $report "\nfailing setup endpoints grouped by start and end, bit indices removed"
puts $report [format "%-10s %6s %9s  %s" group count wns_ps "start -> end"]
set ranked {}
dict for {family slacks} $families {
  lappend ranked [list [tcl::mathfunc::min {*}$slacks] [llength $slacks] {*}$family]
}
foreach row [lrange [lsort -real -index 0 $ranked] 0 29] {
  lassign $row worst count group start end
  puts $report [format "%-10s %6d %9s  %s -> %s" $group $count [ps $worst] $start $end]
}

puts $report "\nworst setup path of each clock in full"
close $report
foreach clock [all_clocks] {
  if {[get_name $clock] ni [sta::path_group_names]} continue
  report_checks -path_delay max -path_group [get_name $clock] -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 >> $report_dir/5_place_$mode.rpt
}
report_checks -path_delay min -digits 1 >> $report_dir/5_place_$mode.rpt

# AREA AND THRESHOLD VOLTAGES
set block [ord::get_db_block]
set flavors {R 0 L 0 SL 0}
set units {}
set cells 0
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  dict incr units [unit_of [$inst getName]]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
    dict incr flavors $flavor
  }
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_um2 [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set cell_um2 [expr {$area / double($dbu * $dbu)}]

set stream [open $report_dir/5_place_$mode.rpt a]
puts $stream "\ncells $cells (taps aside), cell area [format %.1f $cell_um2] um2 with taps, core [format %.1f $core_um2] um2"
puts $stream "utilization [format %.1f [expr {100 * $cell_um2 / $core_um2}]]%"
dict for {flavor count} $flavors {
  puts $stream "  ${flavor}VT [format %6d $count] cells [format %5.1f [expr {100.0 * $count / $cells}]]%"
}
puts $stream "\nplaced cells per unit (port and repair buffers under llr_port)"
foreach unit [lsort [dict keys $units]] {
  puts $stream [format "  %-16s %6d" $unit [dict get $units $unit]]
}
close $stream

set json [open $report_dir/5_place_$mode.json w]
puts $json [format {{"mode": "%s", "cells": %d, "utilization_pct": %.2f, "slvt_pct": %.2f, "groups": [%s]}} \
  $mode $cells [expr {100 * $cell_um2 / $core_um2}] [expr {100.0 * [dict get $flavors SL] / $cells}] [join $summary ", "]]
close $json
