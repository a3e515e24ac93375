source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_TREE)] && $::env(CHECK_TREE)} {
    set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
source $::env(LAYER_PARASITICS_FILE)

# PARASITICS
# Placement estimates by default, or the global route's guides. A routed
# database is extracted, and the result is read once for each corner.
if {[info exists ::env(CHECK_EXTRACT)] && $::env(CHECK_EXTRACT)} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/[file rootname [file tail $::env(CHECK_ODB)]].spef
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
} elseif {[info exists ::env(CHECK_GUIDES)] && $::env(CHECK_GUIDES) ne ""} {
    source $::env(FASTROUTE_TCL)
    read_guides $::env(CHECK_GUIDES)
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
source $::env(FVC_FLOW)/common/stage_figures.tcl

# WORST PATHS
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1 -digits 1
