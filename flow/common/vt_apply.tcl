# The ECO's threshold-voltage swaps (vt_eco.tcl) made on the routed database as
# it was read, which keeps the router's patches. Each line of ECO_SWAPS names
# an instance and its new master, of the same outline and pins.
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set list_file [open $::env(ECO_SWAPS)]
set count 0
foreach line [split [read $list_file] "\n"] {
  if {[string trim $line] eq ""} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL"} {
    utl::error FLW 970 "vt_apply: no instance $name"
  }
  if {$master eq "NULL"} {
    utl::error FLW 974 "vt_apply: no master $master_name"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    utl::error FLW 971 "vt_apply: $master_name is not the outline of [$old getName] ($name)"
  }
  if {![$inst swapMaster $master]} {
    utl::error FLW 972 "vt_apply: $name did not take $master_name"
  }
  incr count
}
close $list_file
utl::info FLW 973 "vt_apply: $count instances swapped"
write_db $::env(ECO_OUTPUT)
