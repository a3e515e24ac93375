source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(FVC_SDC)
source $::env(FVC_FLOW)/common/flow_rules.sdc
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
set slew_misses [sta::max_slew_violation_count]
utl::info FLW 954 "eco: $slew_misses pins over their slew limit"
if {[worst_slack -max -corner slow] >= $setup_margin && $hold_worst >= 0 && $slew_misses == 0} {
  utl::info FLW 951 "eco: no violation to mend"
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
} else {

  # REPAIR
  # The resizer estimates the nets it changes from placement; the others keep
  # their extracted parasitics.
  remove_fillers
  set cells_before [llength [$block getInsts]]
  estimate_parasitics -placement
  eco_extract 5_4_eco_routed
  repair_design -slew_margin 10 -verbose
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose
  detailed_placement
  check_placement -verbose
  global_connect
  utl::info FLW 952 "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

  # ROUTES
  # On the slice, the detailed router took a routed database as new and met
  # the old wires as obstacles, so the whole top is routed again here, as at
  # the global routing stage: the bus bits are held back and given their
  # straight guides afterwards.
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[string match nbr_* [$bterm getName]]} {
      [$bterm getNet] setSpecial
    }
  }
  source $::env(FASTROUTE_TCL)
  source $::env(TOP_FLOW)/grt_layers.tcl
  # After the hold buffers the global router left about 100 overflows (GRT-0116
  # stopped the first ECO run), which the detailed router is left to clear.
  global_route -congestion_iterations 30 -allow_congestion -verbose
  source $::env(TOP_FLOW)/bus_guides.tcl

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
  # extract_parasitics drops the router's patches, so the database is written
  # first.
  write_db $::env(ECO_OUTPUT)
  eco_extract 5_4_eco_after
  eco_slack after
}
