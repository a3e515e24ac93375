# BUS REGISTERS, THEN SCAN CHAINS
# The chains are stitched by location, so the bus registers are moved to
# their bits' x first.
source $::env(TOP_FLOW)/bus_flops.tcl
source $::env(TOP_FLOW)/scan_stitch.tcl
