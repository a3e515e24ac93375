# NEIGHBOUR BUS OUT OF GLOBAL ROUTING
# The global router takes M7 over a slice as blocked, because it also blocks
# the layer above a macro's M6 obstruction, while the detailed router sees
# the M7 tracks free. The bus bits are held back as special nets here, and
# get guides of their own after global routing (bus_guides.tcl).
set held 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match nbr_* [$bterm getName]]} {
    [$bterm getNet] setSpecial
    incr held
  }
}
utl::info FLW 949 "grt: $held bus bits held back from global routing"
