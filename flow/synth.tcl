yosys -import
source [file join [file dirname [info script]] common.tcl]

set top $level
set ss_libraries [liberty_files ss]
set dont_use_args {}
foreach pattern $synthesis_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# READ
foreach lib $ss_libraries {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}
if {[info exists ::env(MACRO_LIBS)]} {
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
  }
}

set slang_args [list -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $top]
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
  }
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# COARSE SYNTHESIS
# Units keep their own modules up to the cell count, so that every cell can be
# charged to its unit. They are flattened only after the count.
# At the top no register is folded into a memory read port. The staging entries
# are read through four equal copies of the bank select, one per 64-bit group of
# the write bus, and once folded into the read ports the copies were merged and
# one of them drove all 256 bits (run top-route-6).
if {$level eq "llr_top"} {
  synth -top $top -noabc -nordff
} else {
  synth -top $top -noabc
}
chformal -remove
delete t:\$print

# REGISTER NAMES
# Each flop is named after the register bit it holds, so that equivalence
# matches registers by name.
splitnets
yosys rename -wire t:\$_*DFF*
opt_clean -purge

# CLOCK GATES
# The test enable is tied low here and joined to scan_en by the scan stage.
if {[dict get $clock_gating $level]} {
  clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size 4
}

# MAPPING
dfflibmap -liberty [lindex [liberty_files ss RVT] 0] {*}$dont_use_args
opt

# The delay target is the core period less clock-to-output, setup and the setup
# uncertainty, with about 150 ps left for wires.
set abc_target 620
set abc_libs {}
foreach lib [liberty_files ss $synthesis_flavors] {
  lappend abc_libs -liberty $lib
}
abc {*}$abc_libs {*}$dont_use_args -D $abc_target
setundef -zero
opt_clean -purge

# CELL COUNT PER UNIT
set stat_libs {}
foreach lib $ss_libraries {
  lappend stat_libs -liberty $lib
}
tee -q -o $report_dir/1_synth_hier.json stat -json {*}$stat_libs
tee -q -o $report_dir/1_synth_hier.rpt stat -top $top {*}$stat_libs

# FLAT NETLIST
# Logic cells take short names under their unit's instance, so that placed cells
# and timing paths can be traced back to a unit.
yosys rename -enumerate -pattern cell_% t:*
flatten
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $buffer_cell A Y
opt_clean -purge
tee -o $report_dir/1_synth_check.rpt check -mapped
tee -q -o $report_dir/1_synth.rpt stat {*}$stat_libs
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
