source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(FVC_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# The flow's constraints leave scan_en free, so one session judges the paths
# of both modes. Hold keeps the flow's margin above zero.
set setup_margin 0
set hold_margin $::env(HOLD_SLACK_MARGIN)

# PARASITICS FROM THE ROUTED WIRES
proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc eco_slack {label} {
  utl::info FLW 950 [format "eco %s: setup slow WNS %.1f TNS %.1f, hold fast WNS %.1f TNS %.1f, hold slow WNS %.1f" \
    $label [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast] [worst_slack -min -corner slow]]
}

# BEFORE
eco_extract 5_4_eco_before
eco_slack before
set hold_worst [expr {min([worst_slack -min -corner fast], [worst_slack -min -corner slow])}]
if {[worst_slack -max -corner slow] >= $setup_margin && $hold_worst >= 0} {
  utl::info FLW 951 "eco: no violation to mend"
  write_db $::env(ECO_OUTPUT)
  return
}

# PINS BEFORE REPAIR
# Every net whose pins change or move loses its wires, so that the router
# joins it again.
proc eco_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend places [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}
set pins_before [eco_pins $block]

# REPAIR
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
global_connect

set changed 0
dict for {name places} [eco_pins $block] {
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

# DETAILED ROUTE AND FILL
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -verbose 1
if {![design_is_routed]} {
  utl::error FLW 953 "eco: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# AFTER
eco_extract 5_4_eco_after
eco_slack after
write_db $::env(ECO_OUTPUT)
