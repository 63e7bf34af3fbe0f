source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] regions.tcl]

read_corners {ss ff}
read_macro_libraries {ss ff}
read_db $build_dir/5_place.odb
set block [ord::get_db_block]

read_sdc_strict $sdc_dir/${level}_func_full.sdc
set_layer_parasitics
set_layout_dont_use

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on one macro tree with the partitions and
# clock them well before the registers beside them. Their clock pins are taken
# off the net here and joined to the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeram7_* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  lappend sram_clock_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}

# CLOCK ROOTS
# The test muxes stay beside their pins, where placement put them. The tree
# builder moved the clk_core mux 120 um into the macro row in a first run.
if {$level eq "llr_top"} {
  foreach name {u_core_clock_mux.u_mux u_core_clock_mux.u_mode_inv u_ahb_clock_mux.u_mux u_ahb_clock_mux.u_mode_inv} {
    [$block findInst $name] setPlacementStatus FIRM
  }
}

# PARTITION CLOCK PINS
# At the top the partitions' clk_core pins are taken off the pin's net and
# fed by a trunk of their own once the tree is built (TRUNK TO THE PARTITIONS).
set partition_clock_pins {}
if {$level eq "llr_top"} {
  set clock_net [[$block findBTerm clk_core] getNet]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "llr_port"} continue
    set iterm [$inst findITerm clk_core]
    if {[$iterm getNet] ne $clock_net} {
      error "[$inst getName]/clk_core is not on the clk_core pin's net"
    }
    lappend partition_clock_pins $iterm
    $iterm disconnect
  }
}

# STAGING CLOCK GATES
# The staging gates drive subtrees of up to 259 registers across their port's
# region, and ICGx1 gave up to 374 ps of slew at its output after routing.
# ICG cells are kept from repair, so these are sized here.
set staging_gate [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[string match g_port*.u_staging.* [$inst getName]] && [[$inst getMaster] getName] eq $clock_gate_cell} {
    $inst swapMaster $staging_gate
  }
}

# CLOCK TREES
# SLVT buffers keep the insertion inside its limits at SS. Each tree is built on
# M4 to M6 (M7 at the top) and estimated at M5's resistance. The trees of both
# port clocks and of scan_clk start at the partition's clock muxes, so one tree
# below the muxes serves every mode.
# Each TX FIFO entry spans the whole FIFO, and with leaf clusters 40 um across
# its last wires carried 40 ps of slew, a delay that does not shrink at FF. The
# partition's clusters are kept to 20 um.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# At the top most registers sit behind one of 109 clock gates, which the tree
# builder takes as macro sinks and clocks about one gate delay and one subtree
# too late, so it balances the levels below the gates.
set tree_options {}
if {$level eq "llr_top"} {
  lappend tree_options -balance_levels
}
set cluster_diameter [expr {$level eq "llr_port" ? 20 : 40}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_SL \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter $cluster_diameter \
  -repair_clock_nets {*}$tree_options
set_propagated_clock [all_clocks]

# CLOCK MUX NETS
# The tree builder takes a test mux input for a macro sink and buffers it from
# the middle of the tree, 65 um away, and it gives the port clock pins and the
# rate mux a small tree of their own. Every cell on those nets lies within a
# few um of the next, so their buffers are taken out again.
proc buffers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    lappend found [$inst getName]
    lappend found {*}[buffers_below $output]
  }
  return $found
}

set mux_nets {}
foreach name {clk_pf clk_ph} {
  if {[$block findBTerm $name] ne "NULL"} {
    lappend mux_nets [[$block findBTerm $name] getNet]
  }
}
foreach inst [$block getInsts] {
  if {[string match *.u_rate_mux.u_merge [$inst getName]]} {
    lappend mux_nets [[$inst findITerm Y] getNet]
  }
}
set mux_buffers {}
foreach net $mux_nets {
  lappend mux_buffers {*}[buffers_below $net]
}
puts "buffers taken off the clock mux nets: [llength $mux_buffers]"
# remove_buffers strips every buffer of the design when a name matches nothing,
# so each name is looked up first and the count is checked afterwards.
set instances_before [llength [$block getInsts]]
if {[llength $mux_buffers]} {
  foreach name $mux_buffers {
    if {[$block findInst $name] eq "NULL"} {
      error "clock mux buffer $name not found"
    }
  }
  remove_buffers {*}$mux_buffers
}
if {[llength [$block getInsts]] != $instances_before - [llength $mux_buffers]} {
  error "remove_buffers took [expr {$instances_before - [llength [$block getInsts]]}] cells, not [llength $mux_buffers]"
}

# RATE MUX FLOPS
# With the tree's buffers gone, the enable flop and both synchronizer flops of
# each side would hang on the clock pin itself, which is no built tree. Each side
# gets one clock buffer for its flops, beside them, and its AND gate stays on the
# pin.
if {$level eq "llr_port"} {
  set dbu [$block getDbUnitsPerMicron]
  foreach port {clk_pf clk_ph} {
    set sinks {}
    set x 0
    set y 0
    foreach pin [get_pins -of_objects [get_nets $port]] {
      if {[get_property $pin lib_pin_name] ne "CLK"} continue
      lappend sinks $pin
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
    }
    set count [llength $sinks]
    if {!$count} {
      error "$port reaches no rate mux flop"
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $sinks \
      -location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]] \
      -buffer_name ${port}_rate_mux_buffer -net_name ${port}_rate_mux
    puts "$port: $count rate mux flops behind a clock buffer"
  }
}

# CLOCK ROOT BUFFERS
# Each test mux sits beside its clock pins, held there by the floorplan, and the
# tree's root buffer sits at the middle of its sinks. The AO22 alone gave a slew
# of 90 to 140 ps on the wire between them, so a strong SLVT buffer is put beside
# each mux once the tree is built. The tree builder skips a net that already has
# such a buffer, so it cannot go in earlier.
set muxes {}
foreach inst [$block getInsts] {
  if {[string match *_mux.u_mux [$inst getName]]} {
    lappend muxes $inst
  }
}
set index 0
foreach inst $muxes {
  set name clock_root_buffer_$index
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets [[[$inst findITerm Y] getNet] getName]] \
    -buffer_name $name
  # insert_buffer appends a number to the name, so the buffer is found as the
  # mux output's only load.
  set buffer ""
  foreach sink [[[$inst findITerm Y] getNet] getITerms] {
    if {[$sink isInputSignal]} {
      set buffer [$sink getInst]
    }
  }
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  puts "[$buffer getName] drives the tree of [$inst getName]"
  incr index
}

# TX FIFO ENTRY CLOCKS
# A core-side input reaches its TX FIFO entries through one input buffer, and
# its hold check derates the whole latency of both the entry and the reference
# register, with no common path to credit (about 27 ps at FF). The entries hold
# more than half of the clk_core registers, so the tree puts them at the mean.
# Each entry's clock gate is therefore fed from one tree level higher, past any
# delay buffer, and sized to SLVT, which clocks the entries ahead of the mean.
# The tree builder hangs dummy loads (clkload*) on some gated nets to balance
# them. They are no registers, and counting them once left every entry gate
# where it was (run port-route-2).
proc gated_registers {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} continue
    set inst [$sink getInst]
    if {[string match clkload* [$inst getName]]} continue
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[gated_registers [[$inst findITerm Y] getNet]]
    } else {
      lappend found [$inst getName]
    }
  }
  return $found
}

# Moves a clock pin up the tree by the given number of buffer levels, past
# any delay buffer on the way, and returns the buffers it passed.
proc lift_clock_pin {clock_pin levels} {
  set net [$clock_pin getNet]
  set passed {}
  while {$levels > 0} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} break
    set driver [$output getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    lappend passed $driver
    set net [[$driver findITerm A] getNet]
    if {![string match delaybuf_* [$driver getName]]} {
      incr levels -1
    }
  }
  if {$levels > 0} {
    error "[[$clock_pin getInst] getName] has too few clock buffers above it"
  }
  $clock_pin disconnect
  $clock_pin connect $net
  return $passed
}

if {$level eq "llr_port"} {
  set entry_gate [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
  set bypassed {}
  set entry_gates 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
    set registers [gated_registers [[$inst findITerm GCLK] getNet]]
    if {![llength $registers] || [llength [lsearch -all -inline -not -glob $registers {u_tx_fifo.storage*}]]} continue
    lappend bypassed {*}[lift_clock_pin [$inst findITerm CLK] 1]
    $inst swapMaster $entry_gate
    incr entry_gates
  }
  if {$entry_gates != 8} {
    error "$entry_gates TX FIFO entry gates found, not 8"
  }
  puts "TX FIFO entry gates lifted one tree level: $entry_gates"

  # EARLY FLOPS ON CORE-SIDE PORTS
  # core_tx_free is decoded from the write pointer and the synchronized read
  # pointer in the same cycle and must leave 589 ps before the next edge. The
  # lifted TX FIFO entries set the mean, and on their own leaves these flops
  # sat up to 60 ps after it, which cost 13.7 ps at core_tx_free and 26.6 ps
  # of hold at FF from core_tx_valid (run port-route-4, global route). The read
  # pointer synchronizer is therefore clocked three tree levels early. The
  # write pointer also captures core_tx_valid, 700 ps into the cycle: two
  # levels early it missed that setup by 13.8 ps at sign-off with 29.6 ps left
  # at core_tx_free (run port-route-4), so it is clocked one level early.
  # core_rx_valid sat 56 ps after the mean at FF and missed hold from
  # core_rx_ready by 22.8 ps, so it is clocked one level early too.
  set sync_flops 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_tx_fifo.u_read_sync.* $name]} {
      set levels 3
    } elseif {[regexp {^u_tx_fifo\.write_(bin|gray)} $name]} {
      set levels 1
    } elseif {[string match u_rx_fifo.core_rx_valid* $name]} {
      set levels 1
    } else {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    lappend bypassed {*}[lift_clock_pin $clock_pin $levels]
    incr sync_flops
  }
  if {!$sync_flops} {
    error "no flop of u_tx_fifo.u_read_sync found"
  }
  puts "core-side port flops clocked early: $sync_flops"

  foreach buffer [lsort -unique $bypassed] {
    set loads [llength [lsearch -all [lmap sink [[[$buffer findITerm Y] getNet] getITerms] {$sink isInputSignal}] 1]]
    if {!$loads} {
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
  }
}

set_placement_padding -global -left 0 -right 0
join_regions $block
detailed_placement -max_displacement {60 60}

# Each SRAM joins the nearest leaf net whose buffers lead back to its root
# without a clock gate, so that it is clocked with its own input registers.
proc ungated_leaf {net root} {
  for {set depth 0} {$depth < 20} {incr depth} {
    if {$net eq $root} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# A leaf net drives registers and no buffer, so that an SRAM on it keeps the
# upper nets on the clock layers.
proc drives_registers {net} {
  set registers 0
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} continue
    set master [[[$sink getInst] getMaster] getName]
    if {[string match BUF* $master]} {
      return 0
    }
    if {[string match {*DF*} $master]} {
      set registers 1
    }
  }
  return $registers
}

foreach pin $sram_clock_pins {
  lassign $pin iterm root
  # The distance counts from the clock pin itself, since an SRAM's origin lies
  # 40 to 80 um from its clk pin at the top of its channel side.
  set pin_box [$iterm getBBox]
  set sram_x [$pin_box xCenter]
  set sram_y [$pin_box yCenter]
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![drives_registers $net]} continue
    if {![ungated_leaf $net $root]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no ungated clock leaf for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts "[[$iterm getInst] getName] clocked from [$best getName]"
}

# TIMING WITH THE TREE
# The SDC is read again so that every port budget counts from the mean arrival
# of the registers behind it, now that the tree gives that arrival.
set ::clock_tree_built 1
read_sdc_strict $sdc_dir/${level}_func_full.sdc
estimate_parasitics -placement

# BRANCH BALANCE
# With the levels balanced, the top's registers still spread over 143 ps at
# global route in run top-gr-2 (north band 437 ps, bank channels 580 ps). Delay
# buffers go ahead of every tree node whose sinks all arrive early, highest
# node first, until each sink is within the window below the latest one. The
# window leaves room for the route estimate, which moves the groups apart. A
# node is never delayed past the latest arrival. The staging subtrees moved
# most on the route estimate (16.5 ps in the median and up to 67 ps, against
# 5 to 14 ps in the median for the other groups, run top-gr-4 trial A), so
# their sinks count 12 ps late here.
# A BUFx2 ahead of a tree buffer adds about 28 ps at SS, so the count rounds up
# on that figure and the room is judged at 32 ps a buffer.
if {$level eq "llr_top"} {
  set balance_window 65.0  ;# ps, placement parasitics
  set staging_allowance 12.0
  set balance_step 28.0
  set balance_room 32.0
  set dbu [$block getDbUnitsPerMicron]
  set period [get_property [get_clocks clk_core] period]

  proc sink_arrivals {period} {
    global staging_allowance
    set arrivals [dict create]
    foreach edge {rise fall} {
      foreach pin [all_registers -clock_pins -${edge}_clock clk_core] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {$master eq "llr_port" || [string match ICG* $master]} continue
        set arrival [get_property $pin arrival_max_$edge]
        if {![string is double -strict $arrival]} continue
        if {$edge eq "fall"} {
          set arrival [expr {$arrival - $period / 2.0}]
        }
        set name [string map {\\ {}} [get_full_name $cell]]
        if {[string match {g_port\[[0-3]\].u_staging.*} $name]} {
          set arrival [expr {$arrival + $staging_allowance}]
        }
        dict set arrivals $name $arrival
      }
    }
    return $arrivals
  }

  # Tree nodes are the buffers and clock gates below the root buffer.
  proc tree_node {inst} {
    return [regexp {^(BUF|ICG)} [[$inst getMaster] getName]]
  }

  proc node_input {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  }

  proc node_output {inst} {
    return [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
  }

  # Earliest and latest sink below each node, children first
  proc node_ranges {inst arrivals ranges_name} {
    upvar $ranges_name ranges
    set low 1e9
    set high -1e9
    set net [node_output $inst]
    if {$net ne "NULL"} {
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set child [$sink getInst]
        set name [string map {\\ {}} [$child getName]]
        if {[tree_node $child] && $sink eq [node_input $child]} {
          lassign [node_ranges $child $arrivals ranges] child_low child_high
        } elseif {[dict exists $arrivals $name]} {
          set child_low [dict get $arrivals $name]
          set child_high $child_low
        } else {
          continue
        }
        set low [expr {min($low, $child_low)}]
        set high [expr {max($high, $child_high)}]
      }
    }
    dict set ranges [$inst getName] [list $low $high]
    return [list $low $high]
  }

  proc delay_chain {input count} {
    global block dbu balance_count
    lassign [[$input getInst] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set name clock_balance_$balance_count
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
      set output [odb::dbNet_create $block ${name}_clock]
      $output setSigType CLOCK
      set net [$input getNet]
      $input disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $input connect $output
      $buffer setLocation [expr {$x - round((1.0 + $index) * $dbu)}] $y
      $buffer setPlacementStatus PLACED
      incr balance_count
    }
  }

  proc delay_count {low high floor ceiling} {
    global balance_step balance_room
    return [expr {min(int(ceil(($floor - $low) / $balance_step)), int(floor(($ceiling - $high) / $balance_room)))}]
  }

  # A register that stays early on a leaf whose other sinks are late gets a
  # chain of its own at its clock pin.
  proc balance_node {inst offset floor ceiling arrivals} {
    global ranges balance_step
    lassign [dict get $ranges [$inst getName]] low high
    if {$low > $high} {
      return
    }
    set count [delay_count [expr {$low + $offset}] [expr {$high + $offset}] $floor $ceiling]
    if {$count > 0} {
      delay_chain [node_input $inst] $count
      set offset [expr {$offset + $count * $balance_step}]
    }
    foreach sink [[node_output $inst] getITerms] {
      if {![$sink isInputSignal]} continue
      set child [$sink getInst]
      set name [string map {\\ {}} [$child getName]]
      if {[tree_node $child] && $sink eq [node_input $child]} {
        balance_node $child $offset $floor $ceiling $arrivals
      } elseif {[dict exists $arrivals $name]} {
        set arrival [expr {[dict get $arrivals $name] + $offset}]
        set count [delay_count $arrival $arrival $floor $ceiling]
        if {$count > 0} {
          delay_chain $sink $count
        }
      }
    }
  }

  set mux [$block findInst u_core_clock_mux.u_mux]
  foreach sink [[[$mux findITerm Y] getNet] getITerms] {
    if {[$sink isInputSignal]} {
      set tree_root [$sink getInst]
    }
  }
  set balance_count 0
  for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -placement
    set arrivals [sink_arrivals $period]
    set values [dict values $arrivals]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    if {$round == 0} {
      set ceiling $latest
      set floor [expr {$ceiling - $balance_window}]
    }
    set below 0
    foreach value $values {
      if {$value < $floor} {
        incr below
      }
    }
    puts [format "branch balance round %d: %d sinks %.1f to %.1f ps, %d below %.1f ps, %d delay buffers" \
      $round [llength $values] $earliest $latest $below $floor $balance_count]
    if {!$below || $round == 4} break
    set ranges [dict create]
    node_ranges $tree_root $arrivals ranges
    set before $balance_count
    foreach sink [[node_output $tree_root] getITerms] {
      set child [$sink getInst]
      if {[$sink isInputSignal] && [tree_node $child] && $sink eq [node_input $child]} {
        balance_node $child 0.0 $floor $ceiling $arrivals
      }
    }
    if {$balance_count == $before} break
  }
}

# TRUNK TO THE PARTITIONS
# Each partition's clk_core pin must see the clock earlier than the top's
# registers by the partition's own insertion, so that the mean arrival at its
# registers, from which its core-side budgets count, meets the mean arrival at
# the top's registers, from which the top's count. The insertion is the mean
# that the .mean file beside the partition's view gives, not the view's
# max_clock_tree_path: aligning the latest partition register put the mean of
# its registers 77 ps ahead of the top's in run top-eco-3 (flat timing, SS).
# The trunk runs from the pin down between banks 1 and 2 to an H above the
# partitions, five buffers from the pin to any partition.
if {$level eq "llr_top"} {
  source [file join [file dirname [info script]] clock_latency.tcl]
  set partition_insertion [partition_mean_insertion $build_dir/views/llr_port_func_full_ss.lib]
  puts "partition mean insertion from its view: $partition_insertion ps, latest register\
    [partition_insertion $build_dir/views/llr_port_func_full_ss.lib] ps"

  set dbu [$block getDbUnitsPerMicron]
  set trunk_buffer BUFx12f_ASAP7_75t_SL
  set delay_buffer BUFx2_ASAP7_75t_R
  proc trunk_stage {input x y master name} {
    global block dbu
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $output
  }

  set pin_box [[$block findBTerm clk_core] getBBox]
  set spine_x [expr {[$pin_box xCenter] / double($dbu)}]
  set core [$block getCoreArea]
  set core_top [expr {[$core yMax] / double($dbu)}]
  set macro_bottom 1e9
  set macro_top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
    set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin] / double($dbu))}]
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax] / double($dbu))}]
  }
  set pin_xs {}
  foreach iterm $partition_clock_pins {
    lappend pin_xs [expr {[[$iterm getBBox] xCenter] / double($dbu)}]
  }
  set partition_top [expr {[[[[lindex $partition_clock_pins 0] getInst] getBBox] yMax] / double($dbu)}]
  set bar_y [expr {$partition_top + 3.0}]
  set hub_x [expr {([lindex $pin_xs 0] + [lindex $pin_xs 3]) / 2.0}]

  # Spine from the pin to the hub, one buffer on each side of the macro row
  set clock_pin_net [[$block findBTerm clk_core] getNet]
  set net [trunk_stage $clock_pin_net $spine_x [expr {$core_top - 1.0}] $trunk_buffer partition_trunk_0]
  set net [trunk_stage $net $spine_x [expr {$macro_top + 1.0}] $trunk_buffer partition_trunk_1]
  set net [trunk_stage $net $spine_x [expr {$macro_bottom - 2.0}] $trunk_buffer partition_trunk_2]
  set hub [trunk_stage $net $hub_x $bar_y $trunk_buffer partition_trunk_hub]

  # H over the partitions, each arm driving two partition pins
  foreach side {0 1} {
    set first [lindex $pin_xs [expr {2 * $side}]]
    set second [lindex $pin_xs [expr {2 * $side + 1}]]
    set arm [trunk_stage $hub [expr {($first + $second) / 2.0}] $bar_y $trunk_buffer partition_trunk_arm_$side]
    [lindex $partition_clock_pins [expr {2 * $side}]] connect $arm
    [lindex $partition_clock_pins [expr {2 * $side + 1}]] connect $arm
  }

  # Delay at the root of whichever side is early, until the partitions'
  # registers are within 12 ps of the top registers' mean. Each buffer of a
  # chain adds about 20 ps at SS, so a round closes most of the gap without
  # passing it.
  set mux [$block findInst u_core_clock_mux.u_mux]
  foreach sink [[[$mux findITerm Y] getNet] getITerms] {
    if {[$sink isInputSignal]} {
      set top_root [$sink getInst]
    }
  }
  set chains [dict create partitions [$block findInst partition_trunk_0] top $top_root]
  set chain_length 0
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    foreach pin [all_registers -clock_pins -rise_clock clk_core] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {$master eq "llr_port" || [string match fakeram* $master] || [string match ICG* $master]} continue
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set partition_arrivals [lmap index {0 1 2 3} {get_property [get_pins u_port$index/clk_core] arrival_max_rise}]
    set partition_mean [expr {[tcl::mathop::+ {*}$partition_arrivals] / 4.0 + $partition_insertion}]
    set early [expr {$top_mean - $partition_mean}]
    puts [format "trunk round %d: top registers %.1f ps (%d), partition pins %s, partition registers %.1f ps, %.1f ps early, %d delay buffers" \
      $round $top_mean [llength $arrivals] [lmap value $partition_arrivals {format %.1f $value}] $partition_mean $early $chain_length]
    foreach stage {partition_trunk_0 partition_trunk_1 partition_trunk_2 partition_trunk_hub partition_trunk_arm_0} {
      puts [format "  %s: input %.1f ps, output %.1f ps" $stage [get_property [get_pins $stage/A] arrival_max_rise] \
        [get_property [get_pins $stage/Y] arrival_max_rise]]
    }
    # Once a chain has passed the mean, a buffer on the other side would only
    # undo it, and on the top's side it also adds to the insertion.
    if {abs($early) < 12.0 || ($round && $early * $last_early < 0)} break
    set last_early $early

    set count [expr {max(1, int(abs($early) / 25.0))}]
    if {$chain_length + $count > 40} {
      puts "trunk: the chains are held to 40 buffers, [format %.1f $early] ps left"
      break
    }
    set root_buffer [dict get $chains [expr {$early > 0 ? "partitions" : "top"}]]
    lassign [$root_buffer getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set input [[$root_buffer findITerm A] getNet]
      [$root_buffer findITerm A] disconnect
      set output [trunk_stage $input [expr {$x / double($dbu) - 1.0 - $index}] [expr {$y / double($dbu) - 0.54}] \
        $delay_buffer clock_delay_$chain_length]
      [$root_buffer findITerm A] connect $output
      incr chain_length
    }
  }
}

# SCAN CLOCK TRUNK TO THE PARTITIONS
# The partitions' scan_clk pins hung on one BUFx24 that drove 163 fF across the
# die (3.2 ns of slew, and shift hold at their PCS inputs -875.5 ps at FF in run
# top-route-3). They get a trunk of their own like clk_core's: along the north
# band from the pin, down the spine 3 um east of the clk_core trunk, and an H
# over the partitions. The shift hold stage sets its delay.
proc unloaded_buffers {net} {
  set removed 0
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]]} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

if {$level eq "llr_top"} {
  set scan_pins {}
  set old_nets {}
  foreach index {0 1 2 3} {
    set iterm [[$block findInst u_port$index] findITerm scan_clk]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    lappend scan_pins $iterm
  }
  set removed 0
  foreach net [lsort -unique $old_nets] {
    incr removed [unloaded_buffers $net]
  }

  set scan_pin_box [[$block findBTerm scan_clk] getBBox]
  set scan_y [expr {[$scan_pin_box yCenter] / double($dbu)}]
  set core_left [expr {[$core xMin] / double($dbu)}]
  set scan_x [expr {$spine_x + 3.0}]
  set scan_pin_xs [lmap iterm $scan_pins {expr {[[$iterm getBBox] xCenter] / double($dbu)}}]
  set scan_bar_y [expr {$bar_y + 1.5}]

  set net [trunk_stage [[$block findBTerm scan_clk] getNet] [expr {$core_left + 1.0}] $scan_y $trunk_buffer scan_trunk_0]
  set net [trunk_stage $net [expr {($core_left + $scan_x) / 2.0}] $scan_y $trunk_buffer scan_trunk_1]
  set net [trunk_stage $net $scan_x [expr {$macro_top + 1.0}] $trunk_buffer scan_trunk_2]
  set net [trunk_stage $net $scan_x [expr {$macro_bottom - 2.0}] $trunk_buffer scan_trunk_3]
  set hub [trunk_stage $net [expr {([lindex $scan_pin_xs 0] + [lindex $scan_pin_xs 3]) / 2.0}] $scan_bar_y \
    $trunk_buffer scan_trunk_hub]
  foreach side {0 1} {
    set first [lindex $scan_pin_xs [expr {2 * $side}]]
    set second [lindex $scan_pin_xs [expr {2 * $side + 1}]]
    set arm [trunk_stage $hub [expr {($first + $second) / 2.0}] $scan_bar_y $trunk_buffer scan_trunk_arm_$side]
    [lindex $scan_pins [expr {2 * $side}]] connect $arm
    [lindex $scan_pins [expr {2 * $side + 1}]] connect $arm
  }

  # The top's own shift feed leaves the trunk after its second buffer, for a
  # buffer beside the clk_core test mux. Fed from the pin by one input buffer,
  # its 240 um wire was estimated 360 ps slower on placement parasitics than on
  # the route estimate (run top-gr-2), and the shift balance made on the first
  # was 140 ps off on the second.
  set core_mux [$block findInst u_core_clock_mux.u_mux]
  set scan_input [$core_mux findITerm B1]
  set old_feed [$scan_input getNet]
  $scan_input disconnect
  incr removed [unloaded_buffers $old_feed]
  lassign [$core_mux getLocation] mux_x mux_y
  set feed [trunk_stage [[[$block findInst scan_trunk_1] findITerm Y] getNet] \
    [expr {$mux_x / double($dbu) - 3.0}] [expr {$mux_y / double($dbu) - 1.08}] $trunk_buffer scan_trunk_core]
  $scan_input connect $feed
  puts "scan_clk trunk to the partitions and the clk_core test mux built, $removed buffers of the old nets removed"
  estimate_parasitics -placement
}

report_clock_skew -digits 1 > $report_dir/6_1_cts_skew.rpt

# Arrival of each TX FIFO entry's clock against the mean of every clk_core
# register, late at SS and early at FF.
proc mean_property {pins property} {
  set values [lmap pin $pins {get_property $pin $property}]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

if {$level eq "llr_port"} {
  set report [open $report_dir/6_1_cts_entries.rpt w]
  set core_registers [all_registers -clock clk_core -edge_triggered -clock_pins]
  set mean_ss [mean_property $core_registers arrival_max_rise]
  set mean_ff [mean_property $core_registers arrival_min_rise]
  puts $report [format "clk_core, %d registers: SS late %.1f ps, FF early %.1f ps" [llength $core_registers] $mean_ss $mean_ff]
  set late [dict create]
  set early [dict create]
  foreach pin [get_pins u_tx_fifo.storage*/CLK] {
    regexp {storage\\?\[([0-9]+)} [get_full_name $pin] -> entry
    dict lappend late $entry [get_property $pin arrival_max_rise]
    dict lappend early $entry [get_property $pin arrival_min_rise]
  }
  foreach entry [lsort -integer [dict keys $late]] {
    set count [llength [dict get $late $entry]]
    set late_mean [expr {[tcl::mathop::+ {*}[dict get $late $entry]] / $count}]
    set early_mean [expr {[tcl::mathop::+ {*}[dict get $early $entry]] / $count}]
    puts $report [format "entry %d: %d registers, SS late %.1f ps (%+.1f), FF early %.1f ps (%+.1f)" $entry $count \
      $late_mean [expr {$late_mean - $mean_ss}] $early_mean [expr {$early_mean - $mean_ff}]]
  }
  close $report
}

if {$level eq "llr_top"} {
  keep_pcs_nets $block
}
repair_timing -setup -max_utilization 75 -sequence unbuffer,sizeup,swap,buffer
repair_timing -hold -hold_margin 10 -max_utilization 80 -max_buffer_percent 20

join_regions $block
detailed_placement -max_displacement {60 60}
optimize_mirroring
check_placement -verbose

global_connect
check_supplies

if {$level eq "llr_top"} {
  estimate_parasitics -placement
  write_clock_latency $report_dir/6_1_cts_clock_latency.txt \
    "clock arrivals by group after the clock tree and its repair (placement parasitics)" $partition_insertion
}

report_tns -digits 1 > $report_dir/6_1_cts_timing.rpt
report_wns -digits 1 >> $report_dir/6_1_cts_timing.rpt
report_worst_slack -min -digits 1 >> $report_dir/6_1_cts_timing.rpt

write_db $build_dir/6_1_cts.odb
