source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/6_4_route.odb
set block [ord::get_db_block]

# FILL
# Fillers are added after routing. They have no signal pins and only join the
# rails, so the routing stays as it is.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

global_connect
check_supplies

# FINAL VIEWS
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
