# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set lib_dir $project_dir/build/platform/lib
set level $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? [file normalize $::env(BUILD_DIR)] : "$project_dir/build/$level"}]
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? [file normalize $::env(SDC_DIR)] : "$project_dir/sdc"}]
set report_dir $build_dir/reports
file mkdir $report_dir

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavors {RVT LVT SLVT}
set vt_tags {RVT R LVT L SLVT SL}

# Corner names follow the kit: SS 0.63 V 100 C for setup, FF 0.77 V 0 C for hold.
set corner_tags {ss SS tt TT ff FF}

proc cell_lefs {} {
  global platform_dir vt_flavors vt_tags
  set files {}
  foreach vt $vt_flavors {
    lappend files $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
  }
  return $files
}

# The run-time copies under build/platform/lib are the kit's Liberty unpacked, because
# yosys-abc reads no compressed Liberty.
proc liberty_files {corner {flavors {}}} {
  global lib_dir vt_flavors corner_tags
  if {![llength $flavors]} {
    set flavors $vt_flavors
  }
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach vt $flavors {
    lappend files \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib \
      $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib
  }
  return $files
}

# CELL SELECTION
# RVT comes first, so flops, ties and the clock muxes are RVT. ABC may also pick LVT
# and SLVT, and the placed report gives the SLVT share against its limit of 25%.
set synthesis_flavors {RVT LVT SLVT}

# DFFHQx4 is the only flop with a Q pin and has no scan twin, so it stays out and
# every flop maps to DFFHQN, which the scan stage swaps for SDFH.
# DFFLQx4 is kept out for the same reason, so that the negative-edge macro input
# registers map to DFFLQN and get SDFL twins.
set synthesis_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*}

# Synthesis gates the clock of every enabled register group of four or more bits.
# The ICG cells stay in both dont-use lists, so that only this step adds them and
# repair never does. The scan stage traces clocks through the gates at both levels.
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gating [dict create llr_port 1 llr_top 1]

set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set buffer_cell BUFx2_ASAP7_75t_R
set tap_cell TAPCELL_ASAP7_75t_R
set site_name asap7sc7p5t

# LAYERS
# The partition routes on M1 to M6 and the top on M1 to M7, supplies included.
set routing_layers [dict create \
  llr_port {signal M2-M6 clock M4-M6 top M6 supply M6} \
  llr_top {signal M2-M7 clock M4-M7 top M7 supply M7}]
set level_layers [dict get $routing_layers $level]

# SCAN CHAINS
# Chains are numbered per level and each stays inside one clock tree, named by the
# functional clock pins behind its root. The partition's port tree holds about two
# thirds of its flops.
set chain_limit 1600
set scan_chains [dict create \
  llr_port {clk_core {0 1 2} {clk_pf clk_ph} {3 4 5 6 7}} \
  llr_top {clk_core {0 1 2 3 4 5 6 7 8 9} hclk {10}}]

# OPENROAD PROCEDURES

proc read_platform {} {
  global tech_lef
  read_lef $tech_lef
  foreach lef [cell_lefs] {
    read_lef $lef
  }
}

proc read_corners {corners} {
  # STA-1212 flags output-pin timing groups that the kit's Liberty carries on purpose.
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [liberty_files $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# The top times its SRAMs from the kit's typical-only views at every corner, and
# each partition from the view of the mode and corner in use.
proc read_macro_libraries {corners {mode func_full}} {
  global level platform_dir build_dir
  if {$level ne "llr_top"} {
    return
  }
  foreach corner $corners {
    read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram7_256x256.lib
    read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram7_256x32.lib
    read_liberty -corner $corner $build_dir/views/llr_port_${mode}_$corner.lib
  }
}

proc set_layer_parasitics {} {
  global platform_dir level_layers
  source $platform_dir/setRC.tcl

  # The platform estimates clock wires at 51 ohm/um, but the tree is built on M5
  # with 19 ohm/um, so the clock estimate follows M5.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal [dict get $level_layers signal] -clock [dict get $level_layers clock]
}

proc set_layout_dont_use {} {
  global layout_dont_use level
  set_dont_use $layout_dont_use

  # Every PCS input of the partition needs about 250 ps of hold delay at FF,
  # which took 19 BUFx2 per input and overflowed the global route at the south
  # edge (run port-gr-1). HB4xp67 gives 34 ps at FF in 0.102 um2, about twice the
  # delay per area of BUFx2, so hold repair picks it once it is allowed.
  if {$level eq "llr_port"} {
    unset_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_R]
  }
}

# Reading an SDC in which a query matches nothing stops the flow. For the length of
# read_sdc each get_* command is wrapped, and every one of its patterns must match
# something unless the query says -quiet.
proc strict_query {query args} {
  set options {}
  set patterns {}
  set of_objects 0
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word in {-filter -of_objects -hsc}} {
      lappend options $word [lindex $args [incr index]]
      set of_objects [expr {$of_objects || $word eq "-of_objects"}]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  set found [::sdc_lenient_$query {*}$args]
  if {"-quiet" in $options} {
    return $found
  }
  if {![llength $found]} {
    error "SDC query matches nothing: $query $args"
  }
  if {!$of_objects} {
    foreach pattern $patterns {
      if {![llength [::sdc_lenient_$query {*}$options -quiet $pattern]]} {
        error "SDC query matches nothing: $query $pattern"
      }
    }
  }
  return $found
}

proc read_sdc_strict {path} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::sdc_lenient_$query
    proc ::$query {args} "strict_query $query {*}\$args"
  }
  set failed [catch {read_sdc $path} message options]
  foreach query $queries {
    rename ::$query {}
    rename ::sdc_lenient_$query ::$query
  }
  if {$failed} {
    return -options $options $message
  }
}

# CI FLOW CHECKS

# The scan report lists the flops that stay out of the chains, with the reason.
proc read_left_out {path} {
  if {![file exists $path]} {
    error "no scan report at $path, so no flop can be taken as left out of scan"
  }
  set stream [open $path]
  set lines [split [read $stream] \n]
  close $stream
  set start [lsearch -glob $lines "flops left out of scan:*"]
  if {$start < 0} {
    error "$path has no list of flops left out of scan"
  }
  set left_out [dict create]
  foreach line [lrange $lines [expr {$start + 1}] end] {
    if {![regexp {^\s+(\S+)\s+(\S+)\s+(.+)$} $line -> name master reason]} continue
    # The report writes database names, with their brackets escaped.
    dict set left_out [string map {\\ {}} $name] [string trim $reason]
  }
  return $left_out
}

proc instance_of_pin {name} {
  set cut [string last / $name]
  return [expr {$cut < 0 ? "" : [string range $name 0 [expr {$cut - 1}]]}]
}

# check_setup must be clean. With a scan report, an unclocked pin or unconstrained
# endpoint is accepted only on a flop that the report lists as left out of scan, or
# on an endpoint whose every startpoint is such a flop, and the reason is printed.
proc check_constrained {label {scan_report ""}} {
  global report_dir
  set path $report_dir/${label}_check_setup.rpt
  check_setup -verbose > $path
  set stream [open $path]
  set text [string trim [read $stream]]
  close $stream
  set left_out {}
  if {$scan_report ne ""} {
    set left_out [read_left_out $scan_report]
  }

  set faults {}
  set accepted {}
  set section ""
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {![string match {[ \t]*} $line]} {
      set section $line
      if {![regexp {unclocked register/latch pins|unconstrained endpoints} $section]} {
        lappend faults $section
      }
      continue
    }
    set item [string trim $line]
    set instance [instance_of_pin $item]
    if {![regexp {unclocked register/latch pins|unconstrained endpoints} $section]} {
      lappend faults "  $item"
    } elseif {[dict exists $left_out $instance]} {
      lappend accepted "$item: [dict get $left_out $instance], left out of scan"
    } else {
      set starts {}
      if {[string match *unconstrained* $section] && $instance ne ""} {
        foreach start [get_fanin -to [get_pins $item] -startpoints_only -flat] {
          lappend starts [instance_of_pin [get_full_name $start]]
        }
      }
      set starts [lsort -unique $starts]
      set listed [expr {[llength $starts] > 0}]
      foreach start $starts {
        if {![dict exists $left_out $start]} {
          set listed 0
        }
      }
      if {$listed} {
        set reasons {}
        foreach start $starts {
          lappend reasons "$start ([dict get $left_out $start])"
        }
        lappend accepted "$item: fed only by [join $reasons {, }], left out of scan"
      } else {
        lappend faults "$section $item"
      }
    }
  }
  foreach line $accepted {
    puts "accepted in $label: $line"
  }
  if {[llength $faults]} {
    puts [join $faults \n]
    error "check_setup reports unconstrained or unclocked logic in $label, see $path"
  }
  puts "check_setup clean in $label, [llength $accepted] items accepted as left out of scan"
}

# PIN ORDERS
# Pins of the given patterns with their edge and their offset along it, in
# order along each edge, for the neighbouring blocks' own floorplans.
proc write_pin_order {path patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} continue
    set box [$bterm getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {$y <= [$die yMin] + [$box dy]} {
      set edge south
      set offset $x
    } elseif {$y >= [$die yMax] - [$box dy]} {
      set edge north
      set offset $x
    } elseif {$x <= [$die xMin] + [$box dx]} {
      set edge west
      set offset $y
    } else {
      set edge east
      set offset $y
    }
    lappend rows [list $edge $offset $name $layer]
  }
  if {![llength $rows]} {
    error "no pin matches $patterns"
  }
  set stream [open $path w]
  puts $stream "pin,edge,offset_um,layer"
  foreach row [lsort -index 1 -integer [lsort -index 0 $rows]] {
    lassign $row edge offset name layer
    puts $stream [format "%s,%s,%.3f,%s" $name $edge [expr {double($offset) / $dbu}] $layer]
  }
  close $stream
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set placed {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach other $placed {
      lassign $other other_name other_box
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend placed [list $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  if {[llength $faults]} {
    error "illegal macros:\n[join $faults \n]"
  }
  puts "macros legal: [llength $placed]"
}

proc check_supplies {{floorplanning 0}} {
  set block [ord::get_db_block]
  set unconnected {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins unconnected, first: [lrange $unconnected 0 9]"
  }
  foreach net {VDD VSS} {
    if {$floorplanning} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
  puts "supplies connected"
}
