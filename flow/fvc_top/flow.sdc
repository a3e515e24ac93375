# The flow leaves scan_en free, so that placement and hold repair also see the shift paths.
set ::fvc_scan_en_free 1
source $::env(TOP_FUNC_SDC)

# BUS HOLD MARGIN
# While post_cts.tcl repairs the built tree it sets fvc_bus_hold_margin (ps),
# and the bus inputs' earliest arrival is taken that much before the clock's
# mean, because placement's estimate of the bus wires is slower than the
# routed M7 (see post_cts.tcl). The later stages read this file without it.
if {[info exists ::fvc_bus_hold_margin]} {
  set_input_delay {*}$core_edge -min [expr {-$::fvc_bus_hold_margin}] [get_ports nbr_in_*]
}
