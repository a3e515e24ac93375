source $::env(HANDOFF_FLOW)/libraries.tcl
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)

# ROUTED DATABASE AT THE SLOW CORNER
read_corner_libraries slow [level_macros $level]
if {$level eq "fvc_top"} {
  need_file $out/fvc_slice_slow.lib
  read_liberty $out/fvc_slice_slow.lib
}
need_file $::env(HANDOFF_ODB)
read_db $::env(HANDOFF_ODB)
set design [[ord::get_db_block] getName]
if {$design ne $level} {
  error "handoff: $::env(HANDOFF_ODB) holds $design, not $level"
}
need_file $out/${level}_slow.spef
read_spef $out/${level}_slow.spef

# MODE CONSTRAINTS
# The port budgets are counted from the register nearest the mean clock
# arrival, which at_mean_arrival finds on the propagated tree. write_sdc
# names that register's clock pin, so the written file needs no helper.
set sdc $::env(HANDOFF_SDC)
need_file $sdc
set ::clock_tree_built 1
read_sdc $sdc
set written $out/${level}_$mode.sdc
file delete $written
write_sdc -no_timestamp $written
need_file $written

# The written file must time the database as the source did, so its slacks
# are kept for sdc_verify.tcl.
set slacks [mode_slacks]
set file [open $out/logs/${level}_${mode}_slacks.txt w]
puts $file $slacks
close $file
puts "HANDOFF $level $mode [file tail $written], slacks $slacks"
