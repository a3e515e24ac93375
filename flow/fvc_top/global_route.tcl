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
