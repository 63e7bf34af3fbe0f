source [file join [file dirname [info script]] common.tcl]

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set label ${mode}_$corner
set started [clock seconds]

# LIBERTY
# One corner a session: with several loaded, the latency of a clock that the
# partitions receive through their muxes mixes the corners.
suppress_msg 1212
define_corners $corner
foreach lib [liberty_files $corner] {
  read_liberty -corner $corner $lib
}

# The fakeram views are typical only, so every corner reads the same file and
# the top SDC doubles their derate. Figures that rest on them are estimates.
foreach macro {fakeram7_256x256 fakeram7_256x32} {
  read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
}

# NETLISTS
foreach name {FLAT_PORT_NETLIST FLAT_TOP_NETLIST FLAT_PORT_SPEF FLAT_TOP_SPEF} {
  if {![file readable $::env($name)]} {
    error "$name: cannot read $::env($name)"
  }
}

# Taps, fill and decap have no Liberty and are linked as black boxes. Warning
# 198 is silenced for them, and every black box is checked below instead.
suppress_msg 198
read_verilog $::env(FLAT_PORT_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design llr_top

set masters {}
foreach instance [get_cells -hierarchical *] {
  dict set masters [get_property $instance ref_name] 1
}
set black_boxes {}
foreach master [dict keys $masters] {
  if {$master eq "llr_port" || [llength [get_lib_cells -quiet */$master]]} continue
  if {![string match TAPCELL_* $master] && ![string match FILLER* $master] && ![string match DECAP* $master]} {
    lappend black_boxes $master
  }
}
if {[llength $black_boxes]} {
  error "cells without a Liberty view: $black_boxes"
}

set partitions [get_cells -quiet -filter "ref_name == llr_port" *]
if {[llength $partitions] != 4} {
  error "expected four llr_port instances in llr_top, found [llength $partitions]"
}

# PARASITICS
# The partition's SPEF is read once for each copy, under that copy's name.
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(FLAT_PORT_SPEF)
}

# An unannotated driver is accepted only where its net has no load, as on
# unused SRAM outputs and AHB bits that the register file ignores.
set unannotated {}
set floating 0
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {[llength $driver] && [llength [get_fanout -from $driver -flat -pin_levels 1]] <= 1} {
    incr floating
  } else {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  error "[llength $unannotated] loaded nets have no parasitics, first: [lrange $unannotated 0 9]"
}

# FLAT CONSTRAINTS BEFORE THE SDC
# The top's SDC sets the rate muxes through the partitions' timing views, so
# the partition SDC's case analysis on the mux enables, and the disabled arc of
# the stopped side, are repeated here on every copy. They come before the top's
# SDC so that its port budgets are taken from registers on the live clock.
if {$mode ne "scan_shift"} {
  set port_clock [expr {$mode eq "func_full" ? "clk_pf" : "clk_ph"}]
  set_case_analysis [expr {$port_clock eq "clk_pf"}] [get_pins u_port*/*.u_full_enable/QN]
  set_case_analysis [expr {$port_clock eq "clk_ph"}] [get_pins u_port*/*.u_half_enable/QN]
  set stopped_gate [expr {$port_clock eq "clk_pf" ? "u_half_gate" : "u_full_gate"}]
  set_disable_timing -from A -to Y [get_cells u_port*/*.$stopped_gate]
}

# TOP SDC
set ::clock_tree_built $::env(FLAT_PROPAGATED)
read_sdc_strict $sdc_dir/llr_top_$mode.sdc

# FLAT CONSTRAINTS AFTER THE SDC
if {$mode ne "scan_shift"} {
  # The PHY launches and captures on the port clock at the top's pins, so the
  # PCS budgets, and those of the scan ports on the port clock, count from
  # there. The SDC places them at the mean arrival of the port clock's
  # registers, which flat lie inside the partition, 350 ps after the pin, and
  # the partition's hold delay on the PCS inputs would then be counted against
  # setup twice.
  if {![info exists ::pcs_budget]} {
    error "the top's SDC for $mode set no PCS budget"
  }
  foreach port {0 1 2 3} {
    set pcs_inputs [get_ports [string map [list N $port] {pcsN_tx_ready pcsN_rx_valid pcsN_rx_data
      pcsN_rx_sop pcsN_rx_eop pcsN_rx_len}]]
    set pcs_outputs [get_ports [string map [list N $port] {pcsN_tx_valid pcsN_tx_data pcsN_tx_sop
      pcsN_tx_eop pcsN_tx_len pcsN_rx_ready}]]
    set_input_delay -clock $port_clock$port -max $::pcs_budget $pcs_inputs
    set_input_delay -clock $port_clock$port -min 0 $pcs_inputs
    set_output_delay -clock $port_clock$port -max $::pcs_budget $pcs_outputs
    set_output_delay -clock $port_clock$port -min 0 $pcs_outputs

    # The partition's own chains, which the SDC also times on the port clock
    set scan_inputs {}
    set scan_outputs {}
    for {set chain 3} {$chain < 8} {incr chain} {
      lappend scan_inputs scan_in[expr {8 * $port + 11 + $chain}]
      lappend scan_outputs scan_out[expr {8 * $port + 11 + $chain}]
    }
    set half_period [expr {[get_property [get_clocks $port_clock$port] period] / 2}]
    set_input_delay -clock $port_clock$port -max $half_period [get_ports $scan_inputs]
    set_input_delay -clock $port_clock$port -min 0 [get_ports $scan_inputs]
    set_output_delay -clock $port_clock$port -max 100 [get_ports $scan_outputs]
    set_output_delay -clock $port_clock$port -min 0 [get_ports $scan_outputs]
  }

  # The partition bounds its crossings between clk_core and its port clock. Flat,
  # that port clock is clk_pfN or clk_phN of its own port. The top has no register
  # on a port clock, so these match only the partition's crossings, and they also
  # bound core_clk_half and core_rate_ack, whose exceptions in the top's SDC name
  # partition pins that are no endpoints here (Warning 1551).
  foreach port {0 1 2 3} {
    set port_clocks [get_clocks "clk_pf$port clk_ph$port"]
    set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk_core] -to $port_clocks
    set_max_delay 888.889 -ignore_clock_latency -from $port_clocks -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -to $port_clocks
    set_false_path -hold -from $port_clocks -to [get_clocks clk_core]
  }
} else {
  # The top holds scan_en at 1, which in OpenSTA stops the clock at every clock
  # gate and leaves the gated registers of both levels untimed. scan_en is left
  # to the timer, as the partition's own scan_shift SDC does, so that shift and
  # functional paths are both timed on scan_clk. The SDC's port budgets were
  # already placed by then, against the registers of the ungated branches.
  unset_case_analysis [get_ports scan_en]
}

# FIGURE FILES
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n} $text]\""
}

# The clock-tree script shares everything up to here.
if {[info exists flat_load_only]} {
  return
}

# CONSTRAINED LOGIC
# The flops that each level leaves out of scan are listed under their flat names,
# and check_constrained accepts unclocked pins only on those.
set left_out {}
foreach {level_name path} [list llr_top $::env(FLAT_TOP_SCAN_REPORT) llr_port $::env(FLAT_PORT_SCAN_REPORT)] {
  dict for {name reason} [read_left_out $path] {
    if {$level_name eq "llr_top"} {
      lappend left_out [list $name $reason]
    } else {
      foreach partition $partitions {
        lappend left_out [list [get_full_name $partition]/$name $reason]
      }
    }
  }
}
set left_out_path $report_dir/flat_left_out_scan_$label.rpt
set stream [open $left_out_path w]
puts $stream "flops left out of scan: [llength $left_out]"
foreach row $left_out {
  puts $stream [format "  %-60s %-26s %s" [lindex $row 0] - [lindex $row 1]]
}
close $stream

set constrained_fault ""
if {[catch {check_constrained flat_$label $left_out_path} message]} {
  set constrained_fault $message
}

# SLACK PER PATH GROUP
proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

set groups {}
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} continue
  foreach side {max min} {
    set worst_end [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1]
    if {![llength $worst_end]} continue
    set worst [[lindex $worst_end 0] slack]
    set failing [find_timing_paths -path_group [list $group] -path_delay $side \
      -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path_end $failing {
      set total [expr {$total + [$path_end slack]}]
    }
    lappend groups [list $group [expr {$side eq "max" ? "setup" : "hold"}] $worst $total [llength $failing]]
  }
}

# WORST PATHS
set worst_paths {}
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end [lrange $ends 0 9] {
    lappend worst_paths [list [expr {$side eq "max" ? "setup" : "hold"}] [$path_end slack] \
      [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]]
  }
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/flat_paths_${label}_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/flat_paths_${label}_hold.rpt

# VERDICT
set misses {}
foreach row $groups {
  lassign $row group check worst total failing
  if {$worst < 0} {
    lappend misses "$check in $group: WNS [ps $worst] ps, $failing endpoints"
  }
}
if {$constrained_fault ne ""} {
  lappend misses $constrained_fault
}
set parasitics [expr {$::env(FLAT_STAGE) eq "final" ? "extracted SPEF" : "placement estimate"}]
set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]

# TEXT REPORT
set report [open $report_dir/flat_timing_$label.rpt w]
puts $report "flat timing of llr_top with four llr_port copies, mode $mode, corner $corner"
puts $report "netlists $::env(FLAT_TOP_NETLIST), $::env(FLAT_PORT_NETLIST) ($parasitics, $clocks)"
puts $report "SRAM arcs come from typical-only views and are estimates"
puts $report "[llength $partitions] partitions, $floating unloaded nets without parasitics\n"
puts $report [format "%-14s %-5s %10s %14s %9s" group check wns_ps tns_ps failing]
foreach row $groups {
  lassign $row group check worst total failing
  puts $report [format "%-14s %-5s %10s %14s %9d" $group $check [ps $worst] [ps $total] $failing]
}
puts $report "\nten worst paths per check"
puts $report [format "%-5s %10s  %s" check slack_ps "startpoint -> endpoint"]
foreach row $worst_paths {
  lassign $row check slack start end
  puts $report [format "%-5s %10s  %s -> %s" $check [ps $slack] $start $end]
}
puts $report ""
if {[llength $misses]} {
  puts $report "FAIL"
  foreach miss $misses {
    puts $report "  $miss"
  }
} else {
  puts $report "PASS"
}
puts $report "run time [expr {[clock seconds] - $started}] s"
close $report

# FIGURES
set rows {}
foreach row $groups {
  lassign $row group check worst total failing
  lappend rows [format {{"group": %s, "check": "%s", "wns_ps": %s, "tns_ps": %s, "failing": %d}} \
    [json_string $group] $check [ps $worst] [ps $total] $failing]
}
set path_rows {}
foreach row $worst_paths {
  lassign $row check slack start end
  lappend path_rows [format {{"check": "%s", "slack_ps": %s, "start": %s, "end": %s}} \
    $check [ps $slack] [json_string $start] [json_string $end]]
}
set stream [open $report_dir/flat_timing_$label.json w]
puts $stream "{\"mode\": \"$mode\", \"corner\": \"$corner\", \"stage\": \"$::env(FLAT_STAGE)\","
puts $stream " \"pass\": [expr {[llength $misses] ? "false" : "true"}],"
puts $stream " \"misses\": \[[join [lmap miss $misses {json_string $miss}] {, }]\],"
puts $stream " \"groups\": \[\n  [join $rows ",\n  "]\n \],"
puts $stream " \"worst_paths\": \[\n  [join $path_rows ",\n  "]\n \]}"
close $stream

puts "flat timing $label: [expr {[llength $misses] ? "FAIL" : "PASS"}], report $report_dir/flat_timing_$label.rpt"
if {[llength $misses]} {
  exit 1
}
