source [file join [file dirname [info script]] common.tcl]

read_platform
if {[info exists ::env(MACRO_LEFS)]} {
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}
read_corners ss
read_verilog $build_dir/1_synth.v
link_design $level

set db [ord::get_db]
set block [ord::get_db_block]

# LEFT OUT OF SCAN
# The clock-mux flops and the reset synchronizers keep their plain cells. Their
# instances are found by the names that their wrappers give them.
set excluded_prefixes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match *.u_full_enable $name] && [string match DFFLQN* $master]} {
    lappend excluded_prefixes [string range $name 0 end-[string length u_full_enable]] "clock rate mux"
  }
  if {[string match *.u_second $name] && [string match DFFASRHQN* $master]} {
    lappend excluded_prefixes [string range $name 0 end-[string length u_second]] "reset synchronizer"
  }
}

proc excluded_by {name} {
  global excluded_prefixes
  foreach {prefix reason} $excluded_prefixes {
    if {[string first $prefix $name] == 0} {
      return $reason
    }
  }
  return ""
}

proc is_sequential {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]
}

proc is_clock_gate {master} {
  return [string match ICG* [$master getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# CLOCK TREES
# A flop belongs to the tree rooted at the first cell on its clock net that is not
# a buffer, an inverter or a clock gate, and the tree is named by the functional
# clock pins that reach the root.
proc clock_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [lindex [$net getBTerms] 0]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_clock_gate $master]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      return $inst
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

proc ports_behind {inst} {
  set ports {}
  set pending [list $inst]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      foreach bterm [$net getBTerms] {
        lappend ports [$bterm getName]
      }
      set driver [driver_of $net]
      if {$driver ne "" && ![is_sequential [[$driver getInst] getMaster]]} {
        lappend pending [$driver getInst]
      }
    }
  }
  return [lsort -unique $ports]
}

proc release_tie {net} {
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
  }
}

# CLOCK GATES
# Synthesis can leave a gate whose enable it later tied high. OpenSTA passes no
# rising edge through such a gate, so its branch is joined to the gate's clock and
# the gate removed. Every other gate takes scan_en on its test enable, tied low in
# synthesis, so that shift clocks every gated branch.
set scan_enable [[$block findBTerm scan_en] getNet]
set clock_gates 0
set open_gates 0
foreach inst [$block getInsts] {
  if {![is_clock_gate [$inst getMaster]]} continue
  set enable [[$inst findITerm ENA] getNet]
  set enable_driver [driver_of $enable]
  if {$enable_driver ne "" && [string match TIEHI* [[[$enable_driver getInst] getMaster] getName]]} {
    set clock [[$inst findITerm CLK] getNet]
    set gated [[$inst findITerm GCLK] getNet]
    set tied [[$inst findITerm SE] getNet]
    foreach iterm [$gated getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $clock
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $gated
    release_tie $enable
    release_tie $tied
    incr open_gates
    continue
  }
  set test_enable [$inst findITerm SE]
  set tied [$test_enable getNet]
  $test_enable disconnect
  $test_enable connect $scan_enable
  release_tie $tied
  incr clock_gates
}

# SCAN REPLACEMENT
set tree_chains [dict get $scan_chains $level]
set scan_flops [dict create]
dict for {tree chains} $tree_chains {
  dict set scan_flops $tree {}
}
set left_out {}
set roots [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_sequential $master] || [is_clock_gate $master]} continue
  set name [$inst getName]
  set reason [excluded_by $name]
  if {$reason eq "" && ![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> edge drive flavor]} {
    set reason "no scan twin for [$master getName]"
  }
  if {$reason ne ""} {
    lappend left_out [list $name [$master getName] $reason]
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $roots $root]} {
    set clocks {}
    foreach port [ports_behind $root] {
      if {[regexp {^(clk_|hclk)} $port] && $port ne "scan_clk"} {
        lappend clocks $port
      }
    }
    if {![dict exists $tree_chains $clocks]} {
      error "flop $name is clocked from [$root getName], which belongs to no known clock tree"
    }
    dict set roots $root $clocks
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_cell [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor] $name]
  dict for {pin net} $nets {
    [$scan_cell findITerm $pin] connect $net
  }
  dict lappend scan_flops [dict get $roots $root] $scan_cell
}

# CHAINS
# The flops of each tree are split evenly over its chains, in name order. The SDC
# times each scan port against its own tree's clock. A chain never ends on the
# first stage of a synchronizer, because its output would then leave the pair.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the netlist has no port $name"
  }
  return [$bterm getNet]
}

set report [open $report_dir/2_scan.rpt w]
dict for {tree chains} $tree_chains {
  set flops {}
  foreach cell [dict get $scan_flops $tree] {
    set falling [string match SDFL* [[$cell getMaster] getName]]
    lappend flops [list [$cell getName] $cell $falling]
  }

  # Falling-edge flops come first, because one behind a rising-edge flop would take its
  # bit in the same cycle and the chain would lose it.
  set flops [lsort -integer -decreasing -index 2 [lsort -dictionary -index 0 $flops]]
  set total [llength $flops]
  set start 0
  set remaining [llength $chains]
  foreach chain $chains {
    set end [expr {$start + int(ceil(double($total - $start) / $remaining)) - 1}]
    incr remaining -1
    while {$end < $total - 1 && [string match *.u_first [lindex $flops $end 0]]} {
      incr end
    }
    set members [lrange $flops $start $end]
    set length [llength $members]
    if {$length == 0} {
      error "scan chain $chain on the $tree tree would be empty"
    }

    set previous [port_net scan_in$chain]
    foreach member $members {
      set cell [lindex $member 1]
      [$cell findITerm SI] connect $previous
      [$cell findITerm SE] connect $scan_enable
      set previous [[$cell findITerm QN] getNet]
    }

    # The synthesized netlist ties each scan output low through a buffer. That
    # buffer now takes the end of the chain, and a lone tie cell is removed.
    set output [port_net scan_out$chain]
    set driver [driver_of $output]
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      error "scan_out$chain is driven by [[$buffer getMaster] getName], not a buffer"
    }
    set tied [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $previous
    if {[llength [$tied getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
      odb::dbNet_destroy $tied
    }

    # A chain over the limit is still stitched, so that the flow goes on, and the
    # floorplan check fails on it.
    set over [expr {$length > $chain_limit ? "  over the limit of $chain_limit" : ""}]
    puts $report [format "chain %d  %-13s %5d flops  %s ... %s%s" $chain $tree $length \
      [lindex $members 0 0] [lindex $members end 0] $over]
    if {$over ne ""} {
      puts "WARNING: scan chain $chain holds $length flops, over the limit of $chain_limit"
    }
    set start [expr {$end + 1}]
  }
  if {$start != $total} {
    error "[expr {$total - $start}] flops of the $tree tree are on no chain"
  }
}

puts $report "\nclock gates with their test enable on scan_en: $clock_gates"
puts $report "clock gates removed because synthesis tied their enable high: $open_gates"
puts $report "\nflops left out of scan: [llength $left_out]"
foreach entry [lsort -index 0 $left_out] {
  puts $report [format "  %-60s %-26s %s" {*}$entry]
}
close $report

write_db $build_dir/2_scan.odb
write_verilog $build_dir/2_scan.v
