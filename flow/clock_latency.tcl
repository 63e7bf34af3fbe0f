# Clock arrival of every clk_core sink at the top, by group, with the timing
# of the session that sources it (late arrival at SS, propagated clocks).
# A partition counts with its registers, at its pin's arrival plus the mean
# insertion of its clk_core registers, which the .mean file beside its timing
# view gives.

# The partition's insertion is the max_clock_tree_path of its clock pin in its
# timing view at SS.
proc partition_insertion {view_path {clock_pin clk_core}} {
  set stream [open $view_path]
  set view [read $stream]
  close $stream
  set start [string first "pin(\"$clock_pin\")" $view]
  set arc [string first max_clock_tree_path $view $start]
  if {$start < 0 || $arc < 0 || ![regexp -start $arc {values\("([0-9.]+)"\)} $view -> insertion]} {
    error "$view_path gives no max_clock_tree_path for $clock_pin"
  }
  return $insertion
}

# The mean clk_core insertion of the partition's registers, written beside the
# timing view from the partition's own routed database.
proc partition_mean_insertion {view_path} {
  set mean_path [file rootname $view_path].mean
  if {![file exists $mean_path]} {
    error "$mean_path is missing: the partition's views were written without it"
  }
  set stream [open $mean_path]
  set text [read $stream]
  close $stream
  if {![regexp -line {^clk_core ([0-9.]+)$} $text -> mean]} {
    error "$mean_path gives no clk_core mean"
  }
  return $mean
}

proc latency_group {name master} {
  if {$master eq "llr_port"} {
    return partitions
  }
  if {[string match fakeram7_* $master]} {
    return srams
  }
  switch -regexp -- $name {
    {^g_port\[[0-3]\]\.u_staging\.} { return staging }
    {^g_bank\[[0-3]\]\.} { return bank }
    {^g_port\[[0-3]\]\.u_(tx|rx)_skid\.} { return boundary }
    {^(g_port\[[0-3]\]\.|u_regs\.)} { return north }
  }
  return other
}

proc write_clock_latency {path title partition_insertion} {
  set period [get_property [get_clocks clk_core] period]
  set groups {partitions srams staging bank boundary north other}
  set arrivals [dict create]
  foreach edge {rise fall} {
    foreach pin [all_registers -clock_pins -${edge}_clock clk_core] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match ICG* $master]} continue
      set latency [get_property $pin arrival_max_$edge]
      if {$edge eq "fall"} {
        set latency [expr {$latency - $period / 2.0}]
      }
      set group [latency_group [get_full_name $cell] $master]
      if {$group eq "partitions" && ($edge eq "fall" || ![string match */clk_core [get_full_name $pin]])} continue
      if {$group eq "partitions"} {
        set latency [expr {$latency + $partition_insertion}]
      }
      dict lappend arrivals $group $latency
    }
  }

  set all {}
  dict for {group values} $arrivals {
    lappend all {*}$values
  }
  set low [expr {floor([tcl::mathfunc::min {*}$all] / 20.0) * 20}]
  set high [expr {ceil([tcl::mathfunc::max {*}$all] / 20.0) * 20}]

  set stream [open $path w]
  puts $stream $title
  puts $stream "clk_core late arrival at SS in ps, counted in 20 ps bins; partitions at pin + $partition_insertion ps (their registers' mean)\n"
  puts $stream [format "%-10s %6s %7s %7s %7s %7s" group sinks min median max spread]
  foreach group $groups {
    if {![dict exists $arrivals $group]} continue
    set values [lsort -real [dict get $arrivals $group]]
    set count [llength $values]
    puts $stream [format "%-10s %6d %7.1f %7.1f %7.1f %7.1f" $group $count [lindex $values 0] \
      [lindex $values [expr {$count / 2}]] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
  }
  puts $stream ""
  set header [format "%-9s" "bin"]
  foreach group $groups {
    if {[dict exists $arrivals $group]} {
      append header [format " %10s" $group]
    }
  }
  puts $stream $header
  for {set bin $low} {$bin < $high} {set bin [expr {$bin + 20}]} {
    set line [format "%4.0f-%-4.0f" $bin [expr {$bin + 20}]]
    foreach group $groups {
      if {![dict exists $arrivals $group]} continue
      set count 0
      foreach value [dict get $arrivals $group] {
        if {$value >= $bin && $value < $bin + 20} {
          incr count
        }
      }
      append line [format " %10d" $count]
    }
    puts $stream $line
  }
  close $stream
  puts "clock latency by group: $path"
}
