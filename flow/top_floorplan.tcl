source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/2_scan.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc snap_up {microns grid} {
  return [expr {ceil($microns / $grid - 1e-9) * $grid}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name in the database"
  }
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# SIZES FROM THE DATABASE
lassign [master_size llr_port] partition_width partition_height
lassign [master_size fakeram7_256x256] bank_macro_width bank_macro_height
lassign [master_size fakeram7_256x32] table_width table_height

# BANDS, SOUTH TO NORTH
# Block origins sit on 0.432 um in x and 4.32 um in y, the common multiples
# of the site, row and M3 to M6 track pitches, so every pin of a partition
# or macro lands on a top-level track.
set grid_x 0.432
set grid_y 4.32
set margin 4.32          ;# die edge to core, room for the edge pins
set pcs_strip 4.32       ;# PCS port buffers under each partition
set channel 8.0          ;# between partitions
set staging_height 90.0  ;# least height of the staging band, before the macro row snaps up
set north_height 64.0    ;# port columns, boundary registers, rescale controller and registers
set skid_height 14.0     ;# switch-core boundary registers along the north edge
set row_height 0.27

set partition_pitch [snap_up [expr {$partition_width + $channel}] $grid_x]
if {$partition_pitch - $partition_width > 10.0} {
  error "partition channel [expr {$partition_pitch - $partition_width}] um is over the 10 um limit"
}
set partition_y [expr {$margin + $pcs_strip}]
set partition_top [expr {$partition_y + $partition_height}]
set macro_y [snap_up [expr {$partition_top + $staging_height}] $grid_y]
set macro_top [expr {$macro_y + $bank_macro_height}]
set core_top [snap_up [expr {$macro_top + $north_height}] $row_height]

set die_width [expr {2 * $margin + 3 * $partition_pitch + $partition_width}]
set die_height [expr {$core_top + $margin}]
puts [format "die %.3f x %.3f um, partition %.3f x %.3f um at a pitch of %.3f um" \
  $die_width $die_height $partition_width $partition_height $partition_pitch]

# The die-area goal binds the sum of the bands, so a taller partition is
# caught here rather than at sign-off.
set stream [open $project_dir/signoff/llr_top.limits.toml]
set limits [read $stream]
close $stream
if {![regexp {figure = "die_area_um2"\s+max = ([0-9.]+)} $limits -> die_area_limit]} {
  error "no die_area_um2 goal in signoff/llr_top.limits.toml"
}
if {$die_width * $die_height > $die_area_limit} {
  error [format "die area %.0f um2 is over the goal of %.0f um2" [expr {$die_width * $die_height}] $die_area_limit]
}

# OUTLINE AND ROWS
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# PARTITION ROW
set partition_left {}
for {set port 0} {$port < 4} {incr port} {
  set x [expr {$margin + $port * $partition_pitch}]
  place_macro -macro_name u_port$port -location [list $x $partition_y] -orientation R0
  lappend partition_left $x
}

# MACRO ROW
# Each bank sits over its partition with its two macros mirrored about the
# bank channel, so that every pin faces the channel. The macro that holds
# rows 0 to 255 (ports 0 and 1) is the left one. Neighbouring banks abut and
# the channels take all the width that the macros leave, because a 12 um
# channel held neither the bank logic nor its macros' pin escapes, and the
# gaps between banks then filled with bank logic and crossbar wiring.
set banks [dict create]
foreach name [instances_of fakeram7_256x256] {
  if {![regexp {bank[^0-9]*([0-9]+)} $name -> bank]} {
    error "no bank index in the name of $name"
  }
  dict lappend banks $bank $name
}
if {[dict size $banks] != 4} {
  error "found [dict size $banks] banks of fakeram7_256x256, not 4"
}
set core_width [expr {$die_width - 2 * $margin}]
set bank_channel [expr {floor(($core_width - 8 * $bank_macro_width) / 4.0 / $grid_x) * $grid_x}]
set bank_pitch [expr {2 * $bank_macro_width + $bank_channel}]
puts [format "bank channel %.3f um, bank pitch %.3f um" $bank_channel $bank_pitch]
set bank_edges {}
set bank_channels {}
set left_x $margin
foreach bank [lsort -integer [dict keys $banks]] {
  set pair [lsort -dictionary [dict get $banks $bank]]
  if {[llength $pair] != 2} {
    error "bank $bank holds [llength $pair] macros, not 2"
  }
  set right_x [snap_up [expr {$left_x + $bank_macro_width + $bank_channel}] $grid_x]
  place_macro -macro_name [lindex $pair 0] -location [list $left_x $macro_y] -orientation MY
  place_macro -macro_name [lindex $pair 1] -location [list $right_x $macro_y] -orientation R0
  puts "bank $bank: [lindex $pair 0] MY at $left_x, [lindex $pair 1] R0 at $right_x"
  lappend bank_edges [list $left_x [expr {$right_x + $bank_macro_width}]]
  lappend bank_channels [list [expr {$left_x + $bank_macro_width}] $right_x]
  set left_x [snap_up [expr {$right_x + $bank_macro_width}] $grid_x]
}
if {[lindex $bank_edges end 1] > $die_width - $margin} {
  error "the macro row ends at [lindex $bank_edges end 1] um, beyond the core"
}

# FRAME TABLES
# One table per port column in the north band, just east of the column's
# center with its pins facing west, and below the strip that the switch-core
# boundary registers take along the north edge.
set tables [dict create]
foreach name [instances_of fakeram7_256x32] {
  if {![regexp {port[^0-9]*([0-9]+)} $name -> port]} {
    error "no port index in the name of $name"
  }
  dict set tables $port $name
}
if {[lsort -integer [dict keys $tables]] ne {0 1 2 3}} {
  error "frame tables found for ports [dict keys $tables], not 0 to 3"
}
set table_y [expr {floor(($core_top - $skid_height - $table_height) / 0.048) * 0.048}]
dict for {port name} $tables {
  set x [snap_up [expr {[lindex $partition_left $port] + $partition_width / 2.0 + 2.0}] $grid_x]
  place_macro -macro_name $name -location [list $x $table_y] -orientation R0
  puts "frame table $port: $name at $x $table_y"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# UNIT REGIONS
# Each port's staging entries are held over its partition, so that the
# crossbar does not pull them to the die's center, and the rescale controllers
# and AHB-Lite registers to the west end. The placer keeps every other cell out
# of a region, so each staging region leaves out the column below its bank's
# channel. The bank logic, which is held by no region, takes that column and
# the channel, since a bank held in its channel stopped repair_design with
# RSZ-2008 (wire step options empty).
set west_width 20.0  ;# rescale controllers and AHB-Lite registers
set west_right [expr {$margin + $west_width}]
set unit_regions {}
for {set port 0} {$port < 4} {incr port} {
  set x1 [lindex $partition_left $port]
  set x2 [expr {$x1 + $partition_width}]
  lassign [lindex $bank_channels $port] column_left column_right
  lappend unit_regions staging_$port \
    [list [list $x1 $partition_top $column_left $macro_y] [list $column_right $partition_top $x2 $macro_y]] \
    [format {^g_port\[%d\]\.u_staging\.} $port]
}
set skid_y [expr {$core_top - $skid_height}]
lappend unit_regions west [list [list $margin $macro_top $west_right $skid_y]] \
  {^(u_regs\.|u_ahb_clock_mux\.|g_port\[[0-3]\]\.u_rescale\.)}

# Each port column (admission, credits, frame table and replay engine) sits
# in the north band above its partition. Without a region the placer pulled
# the columns down into the bank channels and the staging band.
# The port's switch-core boundary registers (both skid buffers, the link gate
# tx_skid_open and the reset gate beside them) take a strip along the north
# edge, right behind its swN_* pins. The strip of port 0 runs over the west
# region, which stops below it, because the 60 um strip that it had was 66%
# full after placement, before any hold buffer.
for {set port 0} {$port < 4} {incr port} {
  set x1 [expr {max([lindex $partition_left $port], $west_right)}]
  set x2 [expr {[lindex $partition_left $port] + $partition_width}]
  lappend unit_regions column_$port [list [list $x1 $macro_top $x2 $skid_y]] \
    [format {^g_port\[%d\]\.u_(admission|replay)\.} $port]
  lappend unit_regions skid_$port [list [list [lindex $partition_left $port] $skid_y $x2 $core_top]] \
    [format {^g_port\[%d\]\.(u_(tx|rx)_skid\.|u_tx_skid_reset\.|tx_skid_open)} $port]
}

foreach {name boxes pattern} $unit_regions {
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend members $inst
    }
  }
  if {![llength $members]} {
    error "region $name matches no instance"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "region %-10s %6d cells in %s" $name [llength $members] $boxes]
}

# PROCESS-MONITOR KEEP-OUT
# No cells and no wires below M5 in the 12 um square above the gap between
# banks 0 and 1, 6 um over the macro row.
set keepout_size 12.0
set gap_center [expr {([lindex $bank_edges 0 1] + [lindex $bank_edges 1 0]) / 2.0}]
set keepout [list [expr {$gap_center - $keepout_size / 2.0}] [expr {$macro_top + 6.0}] \
  [expr {$gap_center + $keepout_size / 2.0}] [expr {$macro_top + 6.0 + $keepout_size}]]
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
set keepout_box [list [dbu $keepout_x1] [dbu $keepout_y1] [dbu $keepout_x2] [dbu $keepout_y2]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_box
}
puts "keep-out $keepout"

# Rows through the keep-out are split at its edges before tapping.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $keepout_box 1] || [$box yMin] >= [lindex $keepout_box 3]} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set west_sites [expr {([lindex $keepout_box 0] - [$box xMin]) / $site_width}]
  set east_x [expr {[$box xMin] + int(ceil(double([lindex $keepout_box 2] - [$box xMin]) / $site_width)) * $site_width}]
  set east_sites [expr {([$box xMax] - $east_x) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $site_width
  odb::dbRow_create $block ${name}_east $site $east_x [$box yMin] $orient HORIZONTAL $east_sites $site_width
}

# PINS BESIDE THE PARTITIONS
# A top pin that connects straight to one partition pin (PCS, switch-core
# receive and the partition's scan chains) is placed on the die edge right
# below or above it, on M5. The switch-core transmit pins, which
# reach the partition through the staging entries, line up with the
# partition pin of the same name.
set pin_layer M5
set pin_width 0.024
set pin_length 0.3
set track_offset 0.012
set track_pitch 0.048
set partitions {}
foreach port {0 1 2 3} {
  lappend partitions [$block findInst u_port$port]
}

proc place_over {bterm iterm} {
  set pin_box [$iterm getBBox]
  set inst_box [[$iterm getInst] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $::dbu}]
  set x [expr {$::track_offset + round(($x - $::track_offset) / $::track_pitch) * $::track_pitch}]
  if {[$pin_box yMin] - [$inst_box yMin] < [$inst_box yMax] - [$pin_box yMax]} {
    set y [expr {$::pin_length / 2.0}]
  } else {
    set y [expr {$::die_height - $::pin_length / 2.0}]
  }
  place_pin -pin_name [$bterm getName] -layer $::pin_layer -location [list $x $y] \
    -pin_size [list $::pin_width $::pin_length]
}

set over_partitions 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set partition_pins {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getMaster] eq [[lindex $partitions 0] getMaster]} {
      lappend partition_pins $iterm
    }
  }
  if {[llength $partition_pins] == 1} {
    place_over $bterm [lindex $partition_pins 0]
    incr over_partitions
  } elseif {[regexp {^sw([0-3])_(tx_.*)$} $name -> port pin]} {
    set iterm [[lindex $partitions $port] findITerm core_$pin]
    if {$iterm ne "NULL"} {
      place_over $bterm $iterm
      incr over_partitions
    }
  }
}
puts "pins over partitions $over_partitions"

# OTHER PINS BY INTERFACE AND SIDE
proc unplaced_ports {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

foreach port {0 1 2 3} {
  set x1 [lindex $partition_left $port]
  set x2 [expr {$x1 + $partition_width}]
  set names [unplaced_ports sw${port}_*]
  if {[llength $names]} {
    set_io_pin_constraint -pin_names $names -region top:[format %.3f-%.3f $x1 $x2]
  }
}
set middle [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names {clk_core rst_core_n} \
  -region top:[format %.3f-%.3f [expr {$middle - 3.0}] [expr {$middle + 3.0}]]
set west_names [concat [unplaced_ports ahb_*] [unplaced_ports scan_*] hclk rst_ahb_n]
set_io_pin_constraint -pin_names $west_names \
  -region left:[format %.3f-%.3f $macro_top $core_top]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
write_pin_order $build_dir/pin_order_pcs.csv {pcs* clk_pf* clk_ph* rst_port*}
write_pin_order $build_dir/pin_order_switch_core.csv {sw*}

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1.08 -halo_width_y 0.54

write_db $build_dir/3_floorplan.odb
