# RULES FOR THE FLOW'S REPAIR
# Read by the flow's timing stages after its constraints; the sign-off
# constraints do not read this file.
#
# scan_en is held low in func, and sign-off times no path from it at the
# functional clock. Its switch between shift and capture is timed only in
# shift, where scan_en is free and has the 4 ns port budget of the 10 ns
# cycle. The flow leaves it free so that hold repair sees the shift paths,
# but leaves out its setup paths at 833 ps, which no mode has. repair_timing
# otherwise took buffers out of the scan-enable tree to speed them, and left
# one BUFx5 driving 76 SE pins over 66 um (411 ps at SS, limit 320;
# runs/slice-09).
if {[llength [get_ports -quiet scan_en]] > 0} {
    set_false_path -setup -from [get_ports scan_en]
}

# No fanout cap is set here. With set_max_fanout 32, repair_design at
# placement chained the scan-enable tree 28 buffers deep (3.6 ns from the
# port at SS) and did the same to other wide nets.
