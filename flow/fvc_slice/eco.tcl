source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
read_sdc $::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# The flow leaves scan_en free so that the chains' hold paths are seen. Its
# setup paths at the functional clock are left out, because func holds it
# low and shift times its switch at 10 ns.
set_false_path -setup -from [get_ports scan_en]

# A round routes the whole slice again (about 50 minutes), so it starts
# only on a real miss. It then repairs hold to 6 ps above zero, because flat
# timing reads hold inside a block a few picoseconds worse than the block
# alone.
set hold_margin 6
set setup_margin 0

# Parasitics come from the routed wires, read once for each corner.
proc fvc_eco_extract {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$name.spef
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc fvc_eco_slack {label} {
    set figures {}
    foreach {corner side} {slow max fast min slow min} {
        lappend figures [format "%s %s WNS %.1f TNS %.1f" $corner [dict get {max setup min hold} $side] \
            [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
    }
    utl::info FLW 950 "eco $label: [join $figures {, }]"
}

# BEFORE
fvc_eco_extract 5_4_eco_before
fvc_eco_slack before
set setup_worst [worst_slack -max -corner slow]
set hold_worst [expr {min([worst_slack -min -corner fast], [worst_slack -min -corner slow])}]
set slew_misses [sta::max_slew_violation_count]
utl::info FLW 954 "eco: $slew_misses pins over their slew limit"
# extract_parasitics drops the router's patches from the wires, so the
# database is written before any extraction that follows the router, and with
# nothing to mend the routed database goes on as it was read.
if {$setup_worst >= 0 && $hold_worst >= 0 && $slew_misses == 0} {
    utl::info FLW 951 "eco: nothing to mend"
    file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
} else {

    # REPAIR
    # The resizer estimates the nets it changes from placement, and the rest
    # keep their extracted parasitics.
    set cells_before [llength [$block getInsts]]
    estimate_parasitics -placement
    fvc_eco_extract 5_4_eco_routed
    repair_design -slew_margin 10 -verbose
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
    repair_timing -hold -hold_margin $hold_margin -verbose
    detailed_placement
    check_placement -verbose
    global_connect
    utl::info FLW 952 "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

    # ROUTES
    # On a routed database the detailed router took every net as new and met
    # the old wires as obstacles (454,109 markers half way). The wires are
    # therefore removed and the whole slice is routed again on fresh guides.
    global_route -congestion_iterations 30 -verbose
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    # DETAILED ROUTE
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
        -verbose 1
    if {![design_is_routed]} {
        utl::error FLW 953 "eco: the design has unrouted nets"
    }

    # AFTER
    write_db $::env(ECO_OUTPUT)
    fvc_eco_extract 5_4_eco_after
    fvc_eco_slack after
}
