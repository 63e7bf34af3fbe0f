source [file join [file dirname [info script]] common.tcl]

read_platform
read_lef $platform_dir/lef/fakeram7_256x256.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_lef $build_dir/views/llr_port.lef
read_verilog $build_dir/1_synth.v
link_design $level

set db [ord::get_db]
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the netlist has no port $name"
  }
  return [$bterm getNet]
}

# CLOCK TREES
# Every flop of the top hangs below one of the test muxes at its clock roots,
# u_core_clock_mux for clk_core and u_ahb_clock_mux for hclk. A flop belongs to
# the tree of the first cell on its clock net that is not a buffer or inverter.
set tree_roots {u_core_clock_mux core u_ahb_clock_mux ahb}

proc clock_tree {net} {
  global tree_roots
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      foreach {prefix tree} $tree_roots {
        if {[string first $prefix. [$inst getName]] == 0} {
          return $tree
        }
      }
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

# SCAN REPLACEMENT
# DFFHQN becomes SDFH and DFFLQN becomes SDFL, of the same drive and flavor. Any
# other flop (the reset synchronizers, and any DFFLQx4) has no scan twin and
# stays as it is.
set scan_flops [dict create core {} ahb {}]
set left_out {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} continue
  set name [$inst getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master -> edge drive flavor]} {
    lappend left_out [list $name $master "no scan twin"]
    continue
  }
  set tree [clock_tree [[$inst findITerm CLK] getNet]]
  if {$tree eq ""} {
    error "flop $name is clocked from outside the top's clock trees"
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
  dict lappend scan_flops $tree [list $edge $name $scan_cell]
}

# CHAINS
# Chains 0 to 6 hold the clk_core tree and chain 7 the hclk tree. Falling-edge
# flops lead each chain, because a falling-edge flop behind a rising-edge one
# would take its bit in the same cycle and the chain would lose it. A chain
# never ends on the first stage of a synchronizer.
set chain_limit 1600
set tree_chains {core {0 1 2 3 4 5 6} ahb {7}}
set scan_enable [port_net scan_en]

set report [open $report_dir/2_scan.rpt w]
foreach tree {core ahb} {
  set flops [lsort -index 0 [lsort -dictionary -index 1 [dict get $scan_flops $tree]]]
  set total [llength $flops]
  set chains [dict get $tree_chains $tree]
  set start 0
  foreach chain $chains remaining [lreverse [lsearch -all $chains *]] {
    incr remaining
    set end [expr {$start + int(ceil(double($total - $start) / $remaining)) - 1}]
    while {$end < $total - 1 && [string match *.u_first [lindex $flops $end 1]]} {
      incr end
    }
    set members [lrange $flops $start $end]
    set length [llength $members]
    if {$length == 0 || $length > $chain_limit} {
      error "scan chain $chain on the $tree tree would hold $length flops"
    }

    set previous [port_net scan_in$chain]
    foreach member $members {
      set cell [lindex $member 2]
      [$cell findITerm SI] connect $previous
      [$cell findITerm SE] connect $scan_enable
      set previous [[$cell findITerm QN] getNet]
    }

    # The synthesized netlist ties each scan output low through a buffer. That
    # buffer now takes the end of the chain, and a lone tie cell is removed.
    set driver [driver_of [port_net scan_out$chain]]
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

    set falling [llength [lsearch -all -index 0 $members L]]
    puts $report [format "chain %d  %-4s tree  %5d flops (%d falling-edge)  %s ... %s" \
      $chain $tree $length $falling [lindex $members 0 1] [lindex $members end 1]]
    set start [expr {$end + 1}]
  }
}

puts $report "\nflops left out of scan: [llength $left_out]"
foreach entry [lsort -index 0 $left_out] {
  puts $report [format "  %-60s %-26s %s" {*}$entry]
}
close $report

write_db $build_dir/2_scan.odb
write_verilog $build_dir/2_scan.v
