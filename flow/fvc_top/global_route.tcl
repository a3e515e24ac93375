# REPAIR ON THE GLOBAL ROUTE
# Slew and capacitance first: placement's estimate gives every wire the
# average signal RC, and on the routed top-09 49 pins read over the 320 ps
# slew limit at SS (after its ECO up to 450.4 ps on net6992, a BUFx3 whose
# loads lie 130 um apart, and 361.7 ps on net6119, a BUFx10 to 82 loads),
# where detail_place.tcl had met the limit on that estimate. The global
# route's parasitics follow the layers that each net takes (SLEW_MARGIN 20).
# Then setup. The tree step repairs on placement's estimate, which read the
# inspection arbiter's t5 stage 124 ps better than this global route does: its fifo
# read pointer fans out through buffers to 49 loads, and the path to
# u_insp_arbiter.t5_handle_q[6] read +34.3 ps on placement's estimate and
# -89.5 ps here (first global route of top-09). On top-08 the global route
# read setup within 1.1 ps of the routed layout's extraction. Setup is
# repaired here with 10 ps in hand.
# Then hold, with 10 ps in hand (5 until top-12), on every path but those
# from the bus inputs:
# the bus bits, held back from this route, read as wires of no length, and
# the tree step has repaired them with 58 ps in hand. On the first layout of
# top-09 sign-off read 9 hold misses at FF (-10.1 ps at the port register
# u_dispatch.ins_signature[14]) that only the routed clock leaf showed.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_last_gasp -skip_buffer_removal -verbose
set_false_path -hold -from [get_ports nbr_in_*]
repair_timing -hold -hold_margin 10 -verbose
unset_path_exceptions -hold -from [get_ports nbr_in_*]
# Setup repair keeps the buffers that the slew repair has placed
# (-skip_buffer_removal). On top-15 its UnbufferMove removed place7613, a
# BUFx5 that drove 47 scan-enable pins in u_fwd_arbiter.gen_fifo[3], and
# left its driver place7614 (BUFx6f, SLVT) with 94 of them, which read under
# the limit here and 337.5 ps routed at SS (limit 320, SIGNOFF FAIL on
# electrical). repair_design run again after the timing repair only sized
# that driver up to BUFx8 (LVT), which top-15's extracted wires read at
# 321.6 ps (why its 20% margin let that pass is not traced).
# Slew and capacitance are still repaired once more, for the nets that the
# hold buffers and the resized cells changed.
repair_design_helper
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_setup_repair.rpt
estimate_parasitics -global_routing

source $::env(TOP_FLOW)/bus_guides.tcl

utl::info FLW 934 "grt: [sta::max_slew_violation_count] pins over their slew limit after repair"

# SLACK AT GLOBAL ROUTE
# Both modes are in the flow's constraints here (scan_en free), so this only
# steers the decision to start detailed routing.
foreach corner {slow fast} {
  puts [format "grt slack %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
