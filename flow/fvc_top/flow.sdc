# The flow leaves scan_en free, so that placement and hold repair also see the shift paths.
set ::fvc_scan_en_free 1
source $::env(TOP_FUNC_SDC)

# SLICE OUTPUT HOLD
# The slice's fast view reads clock-to-output about 30 ps slower than the
# flat netlist does: bist_fail to bist_fail_q held by +5.5 ps in the top's
# sign-off and missed by 24.5 ps flat (top-09). The flow therefore takes the
# slices' early delays at 0.80 in place of 0.95, so that hold repair gives the
# top's registers on slice outputs the margin that flat timing needs. The
# sign-off constraints keep 0.95, and flat timing checks the result.
set_timing_derate -early 0.80 -cell_delay [get_cells u_slice*]

# BUS HOLD MARGIN
# While post_cts.tcl repairs the built tree it sets fvc_bus_hold_margin (ps),
# and the bus inputs' earliest arrival is taken that much before the clock's
# mean, because placement's estimate of the bus wires is slower than the
# routed M7 (see post_cts.tcl). The later stages read this file without it.
if {[info exists ::fvc_bus_hold_margin]} {
  set_input_delay {*}$core_edge -min [expr {-$::fvc_bus_hold_margin}] [get_ports nbr_in_*]
}
