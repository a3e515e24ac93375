# SETUP REPAIR ON THE GLOBAL ROUTE
# The tree step repairs on placement's estimate, which read the inspection
# arbiter's t5 stage 124 ps better than this global route does: its fifo
# read pointer fans out through buffers to 49 loads, and the path to
# u_insp_arbiter.t5_handle_q[6] read +34.3 ps on placement's estimate and
# -89.5 ps here (first global route of top-09). On top-08 the global route
# read setup within 1.1 ps of the routed layout's extraction. Setup alone is
# repaired here, with 10 ps in hand; hold stays with the tree step and the
# ECO, since the bus bits, held back from this route, read as wires of no
# length.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_last_gasp -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_setup_repair.rpt
estimate_parasitics -global_routing

source $::env(TOP_FLOW)/bus_guides.tcl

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
