# Clock figures need the propagated tree, even where the flat timing of a
# placed design runs on ideal clocks.
set ::env(FLAT_PROPAGATED) 1
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# TARGETS
set core_skew_limit $::env(FLAT_CORE_SKEW_PS)
set core_insertion_limit $::env(FLAT_CORE_INSERTION_PS)
set core_spread_limit $::env(FLAT_CORE_PORT_SPREAD_PS)
set port_skew_limit $::env(FLAT_PORT_SKEW_PS)
set port_insertion_limit $::env(FLAT_PORT_INSERTION_PS)

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# ACTIVE EDGES
# A register's active edge is the from-edge of its clock-to-output arc, read
# once for each Liberty cell. Clock gates have no such arc and are tree cells.
set active_edges {}
proc active_edge {master} {
  global active_edges
  if {![dict exists $active_edges $master]} {
    set found ""
    foreach arc_set [concat {*}[get_timing_edges -of_objects [lindex [get_lib_cells */$master] 0]]] {
      if {[$arc_set role] in {"Reg Clk to Q" "Latch En to Q"}} {
        set found [[lindex [$arc_set timing_arcs] 0] from_edge_name]
        break
      }
    }
    dict set active_edges $master $found
  }
  return [dict get $active_edges $master]
}

# CLOCK ROOTS
# Every tree starts at a test mux: clk_core and hclk at the top's, clk_core and
# the port clock again at each partition's. A sink belongs to the nearest root
# upstream of it, which is the root with the smallest fanout that reaches it.
set root_cells [get_cells -hierarchical {*u_core_clock_mux.u_mux *u_ahb_clock_mux.u_mux
  *u_core_test_mux.u_mux *u_port_test_mux.u_mux}]
if {[llength $root_cells] != 10} {
  error "expected ten test muxes (two at the top, two in each partition), found [llength $root_cells]"
}
set roots {}
foreach cell $root_cells {
  set name [string map {u_clock_reset. "" .u_mux ""} [get_full_name $cell]]
  set reached [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -flat]
  lappend roots [list $name $reached]
}
set roots [lsort -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $roots]
set root_of {}
foreach root $roots {
  lassign $root name reached
  foreach pin $reached {
    set pin_name [get_full_name $pin]
    if {![dict exists $root_of $pin_name]} {
      dict set root_of $pin_name $name
    }
  }
}

# SINK ARRIVALS
# Each sink's figure is the late arrival of its active edge, less that edge's
# time at the source, so it carries the SDC's 5% late derate. A sink reached
# by two clocks counts for each. The slack report runs the arrival search that
# the path iterators read.
report_worst_slack -max
set sinks {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set instance [get_cells -of_objects $pin]
  set master [get_property $instance ref_name]
  set edge [active_edge $master]
  if {$edge eq ""} continue
  set latest {}
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} continue
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set latency [ps [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]]
    if {![dict exists $latest $clock] || $latency > [dict get $latest $clock]} {
      dict set latest $clock $latency
    }
  }
  $paths finish
  if {![dict size $latest]} {
    incr unclocked
    continue
  }
  set pin_name [get_full_name $pin]
  set kind [expr {[string match fakeram* $master] ? "sram" : "register"}]
  set root [expr {[dict exists $root_of $pin_name] ? [dict get $root_of $pin_name] : ""}]
  dict for {clock latency} $latest {
    dict lappend sinks $clock [list [get_full_name $instance] $kind $root $latency [get_property $pin slew_max]]
  }
}

# PORT-PATH REGISTERS
# Registers that a top-level port of the clock's interface reaches, or that
# reach one, without another register between. For clk_core the registers on
# either side of each partition's core-side pins count as well, because each
# level holds its own port registers near its mean. For scan_clk they are the
# ends of the chains, since scan_en reaches every scan flop.
proc port_registers {clock} {
  set boundary {}
  if {$clock eq "clk_core"} {
    set patterns sw*
    set boundary [get_pins u_port*/core_*]
  } elseif {$clock eq "hclk"} {
    set patterns ahb_*
  } elseif {[regexp {^clk_p[fh]([0-3])$} $clock -> port]} {
    set patterns pcs${port}_*
  } else {
    set patterns {scan_in* scan_out*}
  }
  set starts [concat [get_ports -quiet -filter "direction == input" $patterns] $boundary]
  set ends [concat [get_ports -quiet -filter "direction == output" $patterns] $boundary]
  set found {}
  foreach pin [get_fanout -from $starts -flat -endpoints_only] {
    dict set found [instance_of_pin [get_full_name $pin]] 1
  }
  foreach pin [get_fanin -to $ends -flat -startpoints_only] {
    dict set found [instance_of_pin [get_full_name $pin]] 1
  }
  return $found
}

# TREE SLEW
# Worst slew anywhere on the tree, buffers, gates and muxes included, from the
# clock's source port to its sinks.
proc tree_slew {clock} {
  set worst 0.0
  foreach pin [get_fanout -from [get_property [get_clocks $clock] sources] -flat] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc summary {rows} {
  set arrivals [lmap row $rows {lindex $row 3}]
  set slews [lmap row $rows {lindex $row 4}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [dict create sinks [llength $rows] min $low mean $mean max $high skew [expr {$high - $low}] \
    slew [tcl::mathfunc::max {*}$slews]]
}

# FIGURES PER CLOCK
# Rate-mux flops are clocked ahead of the test muxes and exchange no data with
# the registers behind them, so they are listed apart and judged by no target.
# Any other register ahead of every test mux is a miss on a judged clock.
if {$mode eq "func_full"} {
  set live_port_clocks {clk_pf0 clk_pf1 clk_pf2 clk_pf3}
} elseif {$mode eq "func_half"} {
  set live_port_clocks {clk_ph0 clk_ph1 clk_ph2 clk_ph3}
} else {
  set live_port_clocks {}
}
set clocks {}
set misses {}
foreach clock [lsort [dict keys $sinks]] {
  set rows [dict get $sinks $clock]
  set registers [lsearch -all -inline -index 1 -exact [lsearch -all -inline -index 2 -not -exact $rows ""] register]
  set srams [lsearch -all -inline -index 1 -exact $rows sram]
  set ahead [lsearch -all -inline -index 2 -exact [lsearch -all -inline -index 1 -exact $rows register] ""]
  set figures [dict create name $clock]
  if {[llength $registers]} {
    set figures [dict merge $figures [summary $registers]]
    set mean [dict get $figures mean]

    set on_ports [port_registers $clock]
    set spread 0.0
    set count 0
    foreach row $registers {
      if {[dict exists $on_ports [lindex $row 0]]} {
        set spread [expr {max($spread, abs([lindex $row 3] - $mean))}]
        incr count
      }
    }
    dict set figures port_registers $count
    dict set figures port_spread $spread
    dict set figures tree_slew [tree_slew $clock]

    set by_root {}
    foreach root [lsort -unique [lmap row $registers {lindex $row 2}]] {
      lappend by_root [dict merge [dict create root $root] \
        [summary [lsearch -all -inline -index 2 -exact $registers $root]]]
    }
    dict set figures roots $by_root
  }
  if {[llength $srams]} {
    dict set figures srams [summary $srams]
  }
  if {[llength $ahead]} {
    dict set figures ahead [summary $ahead]
  }

  # Judged clocks: clk_core and the live port clocks of a functional mode.
  set limits {}
  if {$mode ne "scan_shift" && $clock eq "clk_core"} {
    set limits [list $core_skew_limit $core_insertion_limit $core_spread_limit]
  } elseif {$clock in $live_port_clocks} {
    set limits [list $port_skew_limit $port_insertion_limit ""]
  }
  dict set figures limits $limits
  if {[llength $limits]} {
    lassign $limits skew_limit insertion_limit spread_limit
    set stray [lsearch -all -inline -index 0 -not -glob $ahead *u_rate_mux.*]
    if {[llength $stray]} {
      lappend misses "$clock reaches [llength $stray] registers ahead of every test mux, first [lindex $stray 0 0]"
    }
    if {![llength $registers]} {
      lappend misses "$clock reaches no register behind its test mux"
    } else {
      if {[dict get $figures skew] > $skew_limit} {
        lappend misses [format "%s skew %.1f ps over %s ps" $clock [dict get $figures skew] $skew_limit]
      }
      if {[dict get $figures max] > $insertion_limit} {
        lappend misses [format "%s insertion %.1f ps over %s ps" $clock [dict get $figures max] $insertion_limit]
      }
      if {$spread_limit ne "" && [dict get $figures port_spread] > $spread_limit} {
        lappend misses [format "%s port-path registers %.1f ps from the mean, over %s ps" \
          $clock [dict get $figures port_spread] $spread_limit]
      }
    }
  }
  lappend clocks $figures
}
foreach clock [concat [expr {$mode eq "scan_shift" ? {} : {clk_core}}] $live_port_clocks] {
  if {![dict exists $sinks $clock]} {
    lappend misses "$clock reaches no register"
  }
}
if {$mode ne "scan_shift" && $unclocked} {
  lappend misses "$unclocked register clock pins have no clock"
}

# TEXT REPORT
set parasitics [expr {$::env(FLAT_STAGE) eq "final" ? "extracted SPEF" : "placement estimate, no clock tree"}]
set report [open $report_dir/clock_tree_$label.rpt w]
puts $report "clock trees of llr_top with four llr_port copies, mode $mode, corner $corner"
puts $report "netlists $::env(FLAT_TOP_NETLIST), $::env(FLAT_PORT_NETLIST) ($parasitics)"
puts $report "arrival: late arrival of the active edge at each register clock pin, from the source port, in ps"
puts $report "ports: registers on port paths, spread: their largest distance from the mean of all the clock's registers"
puts $report "slew: worst at the registers' clock pins, tree_slew: worst on any pin of the tree"
puts $report "SRAM clock pins are listed apart, and their Liberty is typical only\n"
set header [format "%-28s %6s %7s %7s %7s %7s %6s %6s %6s %7s" \
  "clock / root" sinks min mean max skew ports spread slew tree_slew]
puts $report $header
foreach figures $clocks {
  set name [dict get $figures name]
  if {[dict exists $figures sinks]} {
    puts $report [format "%-28s %6d %7.1f %7.1f %7.1f %7.1f %6d %6.1f %6.1f %7.1f" $name \
      {*}[lmap key {sinks min mean max skew port_registers port_spread slew tree_slew} {dict get $figures $key}]]
    if {$mode eq "scan_shift" || [llength [dict get $figures roots]] > 1} {
      foreach root [dict get $figures roots] {
        puts $report [format "  %-26s %6d %7.1f %7.1f %7.1f %7.1f %6s %6s %6.1f" [dict get $root root] \
          {*}[lmap key {sinks min mean max skew} {dict get $root $key}] "" "" [dict get $root slew]]
      }
    }
  } else {
    puts $report [format "%-28s %6d   no register behind a test mux" $name 0]
  }
}
puts $report "\nSRAM clock pins"
foreach figures $clocks {
  if {[dict exists $figures srams]} {
    set srams [dict get $figures srams]
    puts $report [format "%-28s %6d %7.1f %7.1f %7.1f %7.1f %6s %6s %6.1f" [dict get $figures name] \
      {*}[lmap key {sinks min mean max skew} {dict get $srams $key}] "" "" [dict get $srams slew]]
  }
}
puts $report "\nregisters ahead of the test muxes, judged by no figure"
foreach figures $clocks {
  if {[dict exists $figures ahead]} {
    set ahead [dict get $figures ahead]
    puts $report [format "%-28s %6d %7.1f %7.1f %7.1f %7.1f %6s %6s %6.1f" [dict get $figures name] \
      {*}[lmap key {sinks min mean max skew} {dict get $ahead $key}] "" "" [dict get $ahead slew]]
  }
}
puts $report "\n$unclocked register clock pins without a clock"
puts $report [format "targets: clk_core skew %s, insertion %s, port-path registers within %s of the mean;\
  live port clocks skew %s, insertion %s" $core_skew_limit $core_insertion_limit $core_spread_limit \
  $port_skew_limit $port_insertion_limit]
if {$mode eq "scan_shift"} {
  puts $report "scan_shift carries only scan_clk, which is reported and not judged"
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
proc json_figures {figures keys} {
  set fields {}
  foreach key $keys {
    if {[dict exists $figures $key]} {
      set value [dict get $figures $key]
      if {$key in {sinks port_registers}} {
        lappend fields [format {"%s": %d} $key $value]
      } else {
        lappend fields [format {"%s_ps": %.1f} [expr {$key eq "slew" ? "sink_slew" : $key}] $value]
      }
    }
  }
  return [join $fields {, }]
}

set keys {sinks min mean max skew slew}
set rows {}
foreach figures $clocks {
  set fields [list [format {"clock": "%s"} [dict get $figures name]]]
  if {[dict exists $figures sinks]} {
    lappend fields [json_figures $figures [concat $keys port_registers port_spread tree_slew]]
    lappend fields [format {"insertion_ps": %.1f} [dict get $figures max]]
    lappend fields "\"roots\": \[[join [lmap root [dict get $figures roots] {
      format {{"root": "%s", %s}} [dict get $root root] [json_figures $root $keys]}] {, }]\]"
  }
  foreach group {srams ahead} {
    if {[dict exists $figures $group]} {
      lappend fields "\"$group\": {[json_figures [dict get $figures $group] $keys]}"
    }
  }
  set limits [dict get $figures limits]
  if {[llength $limits]} {
    lappend fields [format {"skew_limit_ps": %s, "insertion_limit_ps": %s} {*}[lrange $limits 0 1]]
    if {[lindex $limits 2] ne ""} {
      lappend fields [format {"port_spread_limit_ps": %s} [lindex $limits 2]]
    }
  }
  lappend rows "{[join $fields {, }]}"
}
set stream [open $report_dir/clock_tree_$label.json w]
puts $stream "{\"mode\": \"$mode\", \"corner\": \"$corner\", \"stage\": \"$::env(FLAT_STAGE)\","
puts $stream " \"pass\": [expr {[llength $misses] ? "false" : "true"}], \"unclocked\": $unclocked,"
puts $stream " \"misses\": \[[join [lmap miss $misses {json_string $miss}] {, }]\],"
puts $stream " \"clocks\": \[\n  [join $rows ",\n  "]\n \]}"
close $stream

puts "clock trees $label: [expr {[llength $misses] ? "FAIL" : "PASS"}], report $report_dir/clock_tree_$label.rpt"
if {[llength $misses]} {
  exit 1
}
