source [file join [file dirname [info script]] common.tcl]

set view $::env(VIEW)
set views [file normalize $::env(VIEW_DIR)]
file mkdir $views

# The views come from the routed partition, or from the placed one where only
# placement has run (CI).
set view_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "6_final.odb"}]
set routed [expr {$view_db eq "6_final.odb"}]
read_db $build_dir/$view_db

# LAYOUT VIEW
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  exit
}

# CONSTRAINTS
# The hand-off SDC of a mode is written as the timer read it on the routed
# block, with the port delays resolved against the clock tree.
if {[regexp {^sdc_(.*)$} $view -> mode]} {
  read_corners ss
  read_macro_libraries ss $mode
  read_spef $build_dir/6_final.spef
  set ::clock_tree_built 1
  set source_sdc $sdc_dir/${level}_$mode.sdc
  read_sdc $source_sdc
  write_sdc -digits 3 $views/${level}_$mode.sdc
  # write_sdc writes the constraints but not the timer variables that the
  # mode's SDC sets (in scan_shift, sta_cond_default_arcs_enabled 0, which
  # keeps the scan flops' unconditioned D checks out of the shift timing).
  # They are copied from the mode's SDC, as it sets them, to the end of the
  # hand-off SDC; a value that is not a plain word stops the session.
  set stream [open $source_sdc]
  set source_text [read $stream]
  close $stream
  set copied {}
  foreach {line name value} [regexp -all -inline -line {^\s*set\s+::(sta_\w+)\s+(.*?)\s*$} $source_text] {
    if {![regexp {^[A-Za-z0-9_.]+$} $value]} {
      error "timer variable $name in $source_sdc has a value that is not a plain word: $value"
    }
    lappend copied "set ::$name $value"
  }
  if {[llength $copied]} {
    set stream [open $views/${level}_$mode.sdc a]
    puts $stream "# Timer variables, as the mode's own SDC sets them (not written by write_sdc)."
    foreach line $copied {
      puts $stream $line
    }
    close $stream
  }
  puts "timer variables copied to the hand-off SDC: [llength $copied]"
  exit
}

# TIMING VIEW
# One corner is loaded in this session, so the view carries this corner's
# clock-to-output and not the slowest one seen. A view named by its corner
# alone serves every mode. It is written from the func_full constraints with
# both port clocks through the rate mux, so that it holds the arcs of clk_pf
# and of clk_ph, and the top picks one by the clock that it runs on each pin.
if {[regexp {^(ss|tt|ff)$} $view -> corner]} {
  set mode all
} else {
  regexp {^(.*)_([a-z]+)$} $view -> mode corner
}
read_corners $corner
if {$mode ne "all"} {
  read_macro_libraries $corner $mode
}
set_layer_parasitics
if {$routed} {
  read_spef $build_dir/6_final.spef
  set ::clock_tree_built 1
} else {
  estimate_parasitics -placement
}

# A driving cell on a block pin would be counted into every arc of the view,
# and again by the driver outside, so the SDC is read with set_driving_cell
# turned off.
rename ::set_driving_cell ::set_driving_cell_of_the_block
proc ::set_driving_cell {args} {}
read_sdc $sdc_dir/${level}_[expr {$mode eq "all" ? "func_full" : $mode}].sdc
rename ::set_driving_cell {}
rename ::set_driving_cell_of_the_block ::set_driving_cell

# The rate mux is opened to both clocks, which never run through it together.
if {$mode eq "all"} {
  unset_case_analysis [get_pins *.u_full_enable/QN]
  unset_case_analysis [get_pins *.u_half_enable/QN]
  unset_disable_timing -from A -to Y [get_cells *.u_half_gate]
  set_clock_groups -physically_exclusive -group clk_pf -group clk_ph
}

set view_file $views/${level}_$view.lib
write_timing_model -library_name ${level}_$view -cell_name $level $view_file

# MEAN CLOCK ARRIVAL
# The partition's core-side budgets count from the mean clock arrival at its
# clk_core registers, which the view does not carry: it gives only the earliest
# and the latest register. The top's clock tree reads the mean from this file
# to clock the partition's registers at the mean of its own. Before the tree
# there is no insertion, as in the view. Scan shift has no clk_core.
if {$level eq "llr_port" && [llength [get_clocks -quiet clk_core]]} {
  set mean_file [open $views/${level}_$view.mean w]
  puts $mean_file "# mean clk_core arrival at the partition's registers from its clk_core pin, ps, $corner corner"
  if {$routed} {
    set mean [mean_clock_arrival clk_core]
    if {$mean <= 0.0} {
      error "clk_core has no propagated arrival at the partition's registers"
    }
    puts $mean_file [format "clk_core %.3f" $mean]
  } else {
    puts $mean_file "clk_core 0.0"
  }
  close $mean_file
}

if {$routed} {
  exit
}

# The placed partition has no clock tree yet, and write_timing_model traces its
# unbuffered clock nets all the same (several ns), which the top would take as
# the partition's clock insertion. The clock tree paths are set to zero, to
# match the ideal clocks that the check and output arcs were written with.
set stream [open $view_file]
set text [read $stream]
close $stream
set tree_path {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*"}
set zeroed [regsub -all $tree_path $text {\10\20"} text]
set stream [open $view_file w]
puts -nonewline $stream $text
close $stream
puts "clock tree paths set to zero: $zeroed"
