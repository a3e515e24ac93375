source $::env(HANDOFF_FLOW)/libraries.tcl
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)

# WRITTEN CONSTRAINTS ALONE
# Read without the helper that the source constraints use, on the same
# database and parasitics, they must give the same slacks.
read_corner_libraries slow [level_macros $level]
if {$level eq "fvc_top"} {
  need_file $out/fvc_slice_slow.lib
  read_liberty $out/fvc_slice_slow.lib
}
foreach file [list $::env(HANDOFF_ODB) $out/${level}_slow.spef $out/${level}_$mode.sdc $out/logs/${level}_${mode}_slacks.txt] {
  need_file $file
}
read_db $::env(HANDOFF_ODB)
read_spef $out/${level}_slow.spef
read_sdc $out/${level}_$mode.sdc
set file [open $out/logs/${level}_${mode}_slacks.txt]
set expected [string trim [read $file]]
close $file
set slacks [mode_slacks]
foreach name {setup_wns setup_tns hold_wns hold_tns} want $expected got $slacks {
  if {abs($want - $got) > 0.01} {
    error "handoff: [file tail $out/${level}_$mode.sdc] gives $name $got ps, the source constraints $want ps"
  }
}
puts "HANDOFF $level $mode [file tail $out/${level}_$mode.sdc] read alone gives the same slacks $slacks"
