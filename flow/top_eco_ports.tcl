# Credit feedthrough repeaters and hclk leaf buffers of the top's ECO, sourced
# by top_eco.tcl after the top's global route and its parasitics are read,
# before the repairs. Reads $block.

set port_cell BUFx12f_ASAP7_75t_SL
set port_master [[ord::get_db] findMaster $port_cell]
if {$port_master eq "NULL"} {
  error "no master $port_cell"
}
set feed_pitch 80.0

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / 1000.0 - 1.0}] [expr {[$box yMin] / 1000.0 - 1.0}] \
                              [expr {[$box xMax] / 1000.0 + 1.0}] [expr {[$box yMax] / 1000.0 + 1.0}]]
  }
}

# A spot inside a macro moves sideways to the nearer edge, into the channel.
proc feed_spot {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      if {$x - $x0 < $x1 - $x} { set x [expr {$x0 - 1.0}] } else { set x [expr {$x1 + 1.0}] }
    }
  }
  return [list $x $y]
}

# A repeater inside a macro moves up or down to the nearer edge, so that the
# wire crosses the macro row above the macros rather than through the bank
# channels, which the route needs for the banks' own pins.
proc repeater_spot {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 20.0 && $x < $x1 + 20.0 && $y > $y0 && $y < $y1} {
      if {$y - $y0 < $y1 - $y} { set y [expr {$y0 - 1.0}] } else { set y [expr {$y1 + 1.0}] }
    }
  }
  return [list $x $y]
}

proc pin_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc sta_net {net} {
  set found [get_nets [$net getName]]
  if {[llength $found] != 1} {
    error "net [$net getName] not found by name"
  }
  return $found
}

# The spot 4 um inside the die from a pin, towards a point (x, y).
proc pin_spot {bterm x y} {
  lassign [pin_centre [$bterm getBBox]] px py
  set length [expr {max(1.0, abs($x - $px) + abs($y - $py))}]
  feed_spot [expr {$px + ($x - $px) * 4.0 / $length}] [expr {$py + ($y - $py) * 4.0 / $length}]
}

# insert_buffer takes base names and returns the buffer; its database
# instance is looked up from the name it got.
set port_step_buffers {}
proc put_buffer {args} {
  global block port_step_buffers
  set made [insert_buffer {*}$args]
  set inst [$block findInst [get_full_name $made]]
  if {$inst eq "NULL"} {
    error "insert_buffer $args made no instance that the database finds"
  }
  lappend port_step_buffers $inst
  return $inst
}

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  error "buffer [$inst getName] drives no net"
}

proc inst_centre {inst} {
  pin_centre [$inst getBBox]
}

# SWITCH-CORE FEEDTHROUGHS
# The credit inputs run unregistered from the switch-core pins on the north
# edge to the partitions' core_rx_credit pins, 245 um south across the macro
# row. In top-route-6 their port buffer sat up to 106 um from its pin, so the
# pin drove that wire alone (76 ps at SS), and one buffer drove the rest to
# the partition (80 ps): -69.4 ps against the 440 ps switch-core budget, which
# repair_timing took only to -51.5 ps. In top-route-7 one BUFx12f at the pin
# drives the whole run, 53 fF with 159 ps of wire delay and 479 ps of slew at
# the partition pin (-62.0 ps at SS on sw0_rx_credit_valid), where the global
# route's estimate had read +10.3 ps. Each such net gets its buffers placed
# again: one at its pin, then a repeater every feed_pitch along the straight
# line to the partition pin, moved up or down out of the macro row.
set feed_nets 0
set feed_buffers 0
set feed_moved 0
foreach bterm [$block getBTerms] {
  if {![string match sw* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
  # Follow single-load buffers from the pin; the chain counts when it ends on
  # one partition pin.
  set net [$bterm getNet]
  set chain {}
  set end NULL
  while {1} {
    set loads [net_loads $net]
    if {[llength $loads] != 1} break
    set load [lindex $loads 0]
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} { set end $load; break }
    if {![string match BUF* [$master getName]]} break
    lappend chain $inst
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set next [$iterm getNet] }
    }
    if {$next eq "NULL"} break
    set net $next
  }
  if {$end eq "NULL"} continue
  lassign [pin_centre [$bterm getBBox]] px py
  lassign [pin_centre [$end getBBox]] qx qy
  set length [expr {abs($qx - $px) + abs($qy - $py)}]
  set segments [expr {max([llength $chain], 1, int(ceil($length / $feed_pitch)))}]
  set spots [list [pin_spot $bterm $qx $qy]]
  for {set k 1} {$k < $segments} {incr k} {
    lappend spots [repeater_spot [expr {$px + ($qx - $px) * $k / double($segments)}] \
                                 [expr {$py + ($qy - $py) * $k / double($segments)}]]
  }
  # The chain's own buffers take the first spots, in their order from the
  # pin, and new ones follow them to the partition. Buffers are moved rather
  # than removed: a removal in the incremental route stops the router
  # (GRT-0703).
  set net [$bterm getNet]
  set k 0
  foreach spot $spots {
    if {$k < [llength $chain]} {
      set buffer [lindex $chain $k]
      $buffer swapMaster $port_master
      $buffer setLocation [expr {round([lindex $spot 0] * 1000)}] [expr {round([lindex $spot 1] * 1000)}]
      lappend port_step_buffers $buffer
      incr feed_moved
    } else {
      set name feed_[string map {[ _ ] _} [$bterm getName]]_$k
      set buffer [put_buffer -buffer_cell $port_cell -net [sta_net $net] -location $spot -buffer_name $name -net_name ${name}_y]
      incr feed_buffers
    }
    set net [buffer_output $buffer]
    incr k
  }
  incr feed_nets
}
puts "switch-core feedthroughs rebuffered: $feed_nets nets, $feed_moved buffers moved, $feed_buffers added"
if {$feed_nets == 0} {
  error "no switch-core feedthrough found"
}

# PORT BUFFERS AT THE PINS
# Earlier ECOs also put a buffer at every port whose net reached a cell more
# than 60 um from its pin (79 ports in top-eco-3, 402 at 20 um in top-eco-2,
# whose incremental route stalled with 1,069 markers among them at the north
# edge). The top's placement now buffers every switching port, sign-off's
# port-buffer check passes on top-route-7, and of the ports only scan_out2 is
# over the slew limit there (399 ps at SS), which the electrical repair takes.
# So the ECO adds no pin buffers.

# AHB-LITE CLOCK LEAVES
# The two hclk leaf nets of the register file each reach 7 registers spread
# over 128 and 160 um around the west macro, and in top-route-6 their clock
# pins saw up to 154.8 ps of slew at TT against 60. Each leaf's registers are
# grouped by height, no group taller than leaf_span, and every group gets a
# buffer of its own at its centre, so that all registers of the leaf keep the
# same number of stages.
set leaf_span 40.0
set leaf_cell BUFx4f_ASAP7_75t_SL
set leaf_buffers 0
foreach net [$block getNets] {
  if {![string match clknet*leaf_ahb_clock_regs [$net getName]]} continue
  set sinks {}
  foreach iterm [net_loads $net] {
    lassign [inst_centre [$iterm getInst]] x y
    lappend sinks [list $y $x [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set sinks [lsort -real -index 0 $sinks]
  set groups {}
  set group {}
  foreach sink $sinks {
    if {[llength $group] && [lindex $sink 0] - [lindex $group 0 0] > $leaf_span} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
  }
  if {[llength $group]} { lappend groups $group }
  if {[llength $groups] < 2} continue
  set k 0
  foreach group $groups {
    set cx 0.0
    set cy 0.0
    set pins {}
    foreach sink $group {
      set cy [expr {$cy + [lindex $sink 0]}]
      set cx [expr {$cx + [lindex $sink 1]}]
      lappend pins [get_pins [lindex $sink 2]]
    }
    set n [llength $group]
    set spot [feed_spot [expr {$cx / $n}] [expr {$cy / $n}]]
    set name leaf_[$net getName]_$k
    if {$n == 1} {
      put_buffer -buffer_cell $leaf_cell -load_pins [lindex $pins 0] -location $spot -buffer_name $name -net_name ${name}_y
    } else {
      put_buffer -buffer_cell $leaf_cell -net [sta_net $net] -load_pins $pins -location $spot -buffer_name $name -net_name ${name}_y
    }
    incr k
    incr leaf_buffers
  }
}
puts "hclk leaf buffers added: $leaf_buffers"
if {$leaf_buffers == 0} {
  error "no hclk leaf net split"
}
