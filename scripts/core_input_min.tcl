# Earliest arrival at FF of the top's data at the partitions' core-side inputs,
# against the partitions' minimum input delays. LEVEL=llr_top, BUILD_DIR and DB.
source [file join [file dirname [info script]] .. flow common.tcl]

set database [expr {[info exists ::env(DB)] ? $::env(DB) : "6_2_hold.odb"}]
set registered_min [expr {[info exists ::env(REGISTERED_MIN_PS)] ? $::env(REGISTERED_MIN_PS) : 25.0}]
set passed_min [expr {[info exists ::env(PASSED_MIN_PS)] ? $::env(PASSED_MIN_PS) : 0.0}]

read_corners {ff}
read_macro_libraries {ff} func_full
read_db $build_dir/$database

set ::clock_tree_built 1
read_sdc_strict $sdc_dir/llr_top_func_full.sdc
set_layer_parasitics
estimate_parasitics -placement

# PARTITION INSERTION
# The view gives the earliest and latest clk_core arrival at the partition's
# registers after its pin. Their midpoint stands in for the registers' mean,
# which the partition's input delays count from.
proc tree_path {view_path kind} {
  set stream [open $view_path]
  set view [read $stream]
  close $stream
  set start [string first {pin("clk_core")} $view]
  set arc [string first "timing_type : $kind" $view $start]
  if {$start < 0 || $arc < 0 || ![regexp -start $arc {cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $view -> value]} {
    error "$view_path gives no $kind rise for clk_core"
  }
  return $value
}

set view $build_dir/views/llr_port_func_full_ff.lib
set insertion_min [tree_path $view min_clock_tree_path]
set insertion_max [tree_path $view max_clock_tree_path]
set insertion_mean [expr {($insertion_min + $insertion_max) / 2.0}]
puts [format "partition insertion at FF: %.1f to %.1f ps, midpoint %.1f ps" $insertion_min $insertion_max $insertion_mean]

# EARLIEST ARRIVAL BY PIN GROUP
# Each edge is searched on its own, because the view's hold arcs differ by
# edge and the worst slack need not be the earliest arrival. Paths under the
# top's false paths (the reset assertion) are left out here.
proc earliest {pins} {
  set best {}
  set slack {}
  foreach edge {rise_to fall_to} {
    foreach path_end [find_timing_paths -path_delay min -$edge $pins -group_path_count [llength $pins] -endpoint_path_count 1] {
      set arrival [expr {[$path_end data_arrival_time] * 1e12}]
      if {![llength $best] || $arrival < [lindex $best 0]} {
        set best [list $arrival [get_full_name [get_property $path_end endpoint]] \
          [get_full_name [get_property $path_end startpoint]] [string range $edge 0 3]]
      }
      set path_slack [get_property $path_end slack]
      if {$slack eq "" || $path_slack < $slack} {
        set slack $path_slack
      }
    }
  }
  if {![llength $best]} {
    error "no timed min path reaches [get_full_name [lindex $pins 0]]"
  }
  return [list {*}$best $slack]
}

set groups {
  core_tx_valid {core_tx_valid} registered
  core_tx_data {core_tx_data[*]} registered
  {sop, eop, abort} {core_tx_sop core_tx_eop core_tx_abort} registered
  {len, seq, tc} {core_tx_len[*] core_tx_seq[*] core_tx_tc[*]} registered
  core_rx_ready {core_rx_ready} registered
  core_rx_credit_* {core_rx_credit_valid core_rx_credit_tc[*] core_rx_credit_beats[*]} passed
}

set rows {}
foreach partition {u_port0 u_port1 u_port2 u_port3} {
  set clock_pin [get_pins $partition/clk_core]
  set clock_early [get_property $clock_pin arrival_min_rise]
  set clock_late [get_property $clock_pin arrival_max_rise]
  puts [format "%s/clk_core at FF: early %.1f ps, late %.1f ps" $partition $clock_early $clock_late]
  foreach {group patterns kind} $groups {
    set pins [get_pins [lmap pattern $patterns {string cat $partition/ $pattern}]]
    lassign [earliest $pins] arrival endpoint startpoint edge slack
    set margin_mean [expr {$arrival - $clock_late - $insertion_mean}]
    set margin_latest [expr {$arrival - $clock_late - $insertion_max}]
    set required [expr {$kind eq "registered" ? $registered_min : $passed_min}]
    lappend rows [list $margin_mean $partition $group [llength $pins] $arrival $edge $clock_late \
      $margin_latest $required $endpoint $startpoint $slack]
  }
}

# REPORT
# Margin: earliest data arrival at the pin less the pin's late clock arrival
# and the partition's insertion, worst first.
puts [format "\n%-8s %-17s %5s %9s %5s %9s %9s %9s %6s %9s  %s" partition group pins arrival edge clock \
  margin latest needed "top hold" "earliest pin <- startpoint"]
set below 0
foreach row [lsort -real -index 0 $rows] {
  lassign $row margin_mean partition group count arrival edge clock_late margin_latest required endpoint startpoint slack
  set mark [expr {$margin_mean < $required ? "BELOW" : ""}]
  if {$mark ne ""} {
    incr below
  }
  puts [format "%-8s %-17s %5d %9.1f %5s %9.1f %9.1f %9.1f %6.1f %9.1f  %s <- %s %s" $partition $group $count \
    $arrival $edge $clock_late $margin_mean $margin_latest $required $slack $endpoint $startpoint $mark]
}

# WORST PATHS
set worst [lindex [lsort -real -index 0 [lsearch -all -inline -index 2 $rows core_tx_data]] 0]
report_checks -path_delay min -to [get_pins [lindex $worst 9]] -format full_clock_expanded -digits 2
set worst [lindex [lsort -real -index 0 [lsearch -all -inline -index 2 $rows core_rx_ready]] 0]
report_checks -path_delay min -to [get_pins [lindex $worst 9]] -format full_clock_expanded -digits 2

# RESET ASSERTION
# The top's reset reaches core_rx_ready through the reset synchronizer's
# asynchronous set, and the top's SDC takes it out of every hold check. The
# exception is lifted in this session only, after the table, to show how early
# the assertion arrives. OpenROAD keeps OpenSTA's reset_path only as its
# internal command.
set keys(-from) [get_ports rst_core_n]
array set flags {}
sta::reset_path_cmd [sta::parse_from_arg keys flags] {} NULL min

# OpenSTA leaves the arcs from a set or reset pin to Q out by default.
set sta_preset_clear_arcs_enabled 1
foreach edge {rise_from fall_from} {
  report_checks -path_delay min -$edge [get_ports rst_core_n] -to [get_pins u_port*/core_rx_ready] \
    -group_path_count 4 -format end -digits 1
}
report_checks -path_delay min -fall_from [get_ports rst_core_n] -to [get_pins u_port*/core_rx_ready] -digits 2

if {$below} {
  error "$below pin groups reach their partition earlier than its minimum input delay"
}
puts "every pin group meets its minimum input delay"
