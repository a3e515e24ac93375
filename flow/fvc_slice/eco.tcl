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

# Hold is kept this far above zero in the slice, because flat timing reads
# hold inside a block a few picoseconds worse than the block alone.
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
if {$setup_worst >= $setup_margin && $hold_worst >= $hold_margin} {
    utl::info FLW 951 "eco: nothing to mend"
    write_db $::env(ECO_OUTPUT)
    return
}

# CELLS AND PINS BEFORE REPAIR
# Every net whose pins change or move loses its wires, so that the router
# connects it afresh.
proc fvc_eco_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set places {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend places [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] \
                [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $places]
    }
    return $pins
}
set pins_before [fvc_eco_pins $block]

# REPAIR
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
global_connect

set changed 0
dict for {name places} [fvc_eco_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $places} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
}
utl::info FLW 952 "eco: $changed nets to route again"
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -verbose 1
if {![design_is_routed]} {
    utl::error FLW 953 "eco: the design has unrouted nets"
}

# AFTER
fvc_eco_extract 5_4_eco_after
fvc_eco_slack after
write_db $::env(ECO_OUTPUT)
