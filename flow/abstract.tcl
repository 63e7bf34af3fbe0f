source [file join [file dirname [info script]] common.tcl]

set view $::env(VIEW)
set views $project_dir/build/llr_top/views
file mkdir $views

read_db $build_dir/5_place.odb

# LAYOUT VIEW
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/llr_port.lef
  exit
}

# TIMING VIEW
# One corner is loaded in this session, so the view carries this corner's
# clock-to-output and not the slowest one seen.
regexp {^(.*)_([a-z]+)$} $view -> mode corner
read_corners $corner
set_layer_parasitics
estimate_parasitics -placement

# A driving cell on a partition pin would be counted into every arc of the view,
# and again by the top's own driver, so the partition's SDC is read with
# set_driving_cell turned off.
rename ::set_driving_cell ::set_driving_cell_for_the_partition
proc ::set_driving_cell {args} {}
read_sdc $sdc_dir/llr_port_$mode.sdc
rename ::set_driving_cell {}
rename ::set_driving_cell_for_the_partition ::set_driving_cell

set view_file $views/llr_port_$view.lib
write_timing_model -library_name llr_port_$view -cell_name llr_port $view_file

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
