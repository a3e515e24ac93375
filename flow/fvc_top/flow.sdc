# The flow leaves scan_en free, so that placement and hold repair also see the shift paths.
set ::fvc_scan_en_free 1
source $::env(TOP_FUNC_SDC)

# A fanout limit for the flow only makes repair build buffer trees. Without it, the
# inspection port's 185-bit register enable became a chain of three BUFx5 (about 270 ps).
set_max_fanout 24 [current_design]
