source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] regions.tcl]

# The ECO starts from the top's global route, read from the top's own folder
# and never written back, so make can rebuild it unchanged from its scripts.
# Its route stage (flow/top_eco_route.tcl) takes every wire off and routes
# every net again, so a detailed route of the top ahead of it would only give
# this repair its parasitics, and what it gains on them does not last: in run
# top-eco-6 the repair on top-route-7's extraction read -26.0 ps of setup at
# SS, and the extraction after the route of every net -112.6 ps, where the
# routed top that it started from had read -77.1 ps.
# The repair therefore reads the global route's own estimate, which
# flow/top_global_route.tcl writes as one SPEF per corner it loads (SS and
# FF). The layer resistances and capacitances of the platform have no corner,
# so the two files hold the same parasitics, and the SS file serves TT too.
# The partition views in this build's own folder are those of the partition's
# ECO.
set start_dir $project_dir/build/llr_top
set corners {ss tt ff}
set start_spef [dict create ss 6_3_global_route_ss.spef tt 6_3_global_route_ss.spef ff 6_3_global_route_ff.spef]

read_corners $corners
read_macro_libraries $corners
read_db $start_dir/6_3_global_route.odb
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
read_sdc_strict $sdc_dir/${level}_func_full.sdc
set_layer_parasitics
set_layout_dont_use
foreach corner $corners {
  read_spef -corner $corner $start_dir/[dict get $start_spef $corner]
}

proc report_eco_timing {name} {
  global report_dir corners
  set path $report_dir/6_eco_$name.rpt
  report_worst_slack -max -digits 1 > $path
  report_worst_slack -min -digits 1 >> $path
  report_tns -digits 1 >> $path
  foreach corner $corners {
    report_checks -path_delay max -scenes $corner -digits 1 >> $path
    report_checks -path_delay min -scenes $corner -digits 1 >> $path
  }
  report_checks -path_delay max -scenes ss -group_path_count 60 -format end -digits 1 > $report_dir/6_eco_${name}_ends.rpt
  report_checks -path_delay min -scenes ff -group_path_count 60 -format end -digits 1 >> $report_dir/6_eco_${name}_ends.rpt
  report_check_types -max_slew -max_capacitance -violators > $report_dir/6_eco_${name}_electrical.rpt
}

report_eco_timing start

# START STATE
remove_fillers

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set start_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set start_nets [$net getName] [lsort $pins]
}

# FEEDTHROUGH REPEATERS AND CLOCK LEAVES
# Every net that the ECO leaves alone keeps the global route's parasitics,
# read as annotations like an extraction. The resizer has no estimate of the
# wires of the nets that it makes here and below (EST-0027: wire load models),
# since an estimate next to the annotated parasitics stops the first change
# with EST-0104. The repeaters are therefore placed by geometry, and the final
# timing comes from the extraction after the route.
source [file join [file dirname [info script]] top_eco_ports.tcl]


# PCS INPUTS
# The top checks the partition view's hold arcs against PCS budgets that count
# from its own pins, and misses by up to 180 ps on 1,150 inputs whose registers
# sit inside the partitions. Delay buffers on these nets would fill the strip
# below the partitions, so the nets are kept from repair here. The partition's
# own run and flat timing are the checks of those paths.
set pcs_names {}
foreach bterm [$block getBTerms] {
  if {[string match pcs* [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
    lappend pcs_names [[$bterm getNet] getName]
  }
}
set pcs_nets [get_nets $pcs_names]
set_dont_touch $pcs_nets

# TIE CELLS AND ELECTRICAL REPAIR
# The placement stage already gives each tie load a tie cell of its own, and
# the ECO's repair_tie_fanout only replaced all 121 of them with new ones in
# run top-eco-4. The ECO's repair_design put 78 buffers on 122 nets there, on
# no estimate of their wires, and after the route those nets ran up to
# 196.6 ps through one AO21x1 on the write bus (-180.9 ps of setup, against
# -77.1 ps before the ECO). The ECO therefore makes neither, and the slew
# misses stay with the stages that build the database.

# SETUP
# Only Vt swaps, which keep each cell's footprint and pins, so that the nets
# on a swapped cell keep their annotated parasitics through the repair. The
# resizer's buffers, made with no estimate of their wires, had detoured in the
# route of run top-eco-4.
repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_last_gasp -max_utilization 80

# HOLD
# Hold is repaired at all three corners: on top-route-7 TT missed by the most
# (-16.8 ps) and SS by -16.2 ps, where the route stages repair hold at SS and
# FF only. A margin of 10 ps takes 697 endpoints at FF there, and top-eco-3
# put 805 hold buffers into the staging band with it; 5 ps takes 82.
repair_timing -hold -hold_margin 5 -max_utilization 80 -max_buffer_percent 20

unset_dont_touch $pcs_nets
report_eco_timing repaired

# LEGALIZATION
# Every cell that kept its place and footprint is locked, so that only new and
# moved cells are placed. A Vt swap keeps the cell's place, footprint and
# pins.
proc vt_twin {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {_ASAP7_75t} twin
  return $twin
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_cells $name]} continue
  lassign [dict get $start_cells $name] master x y
  if {[list $x $y] ne [$inst getLocation] || [vt_twin $master] ne [vt_twin [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
join_regions $block
detailed_placement -max_displacement {60 60}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
# Counted for the record: nets whose pins changed, or one of whose cells is
# new, resized or moved; a Vt swap alone keeps a cell's nets as they were.
# The global route leaves no wires, so none is removed from a database that
# this stage starts from; the route session (flow/top_eco_route.tcl) routes
# every net (runs top-eco-2 and top-eco-4 routed only the changed nets and
# kept the other wires, and did not converge).
set changed_cells {}
set added 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    lappend changed_cells $inst
  } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lassign [dict get $start_cells $name] master x y
    if {[list $x $y] eq [$inst getLocation] && [vt_twin $master] eq [vt_twin [[$inst getMaster] getName]]} {
      incr swapped
    } else {
      lappend changed_cells $inst
    }
  }
}

set changed_nets [dict create]
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [lsort $pins]} {
    dict set changed_nets $name $net
  }
}

set unrouted 0
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "cells added: $added, Vt swaps: $swapped, cells changed otherwise: [expr {[llength $changed_cells] - $added}], nets changed: [dict size $changed_nets], wires removed: $unrouted"

report_eco_timing placed

write_db $build_dir/6_eco_placed.odb
