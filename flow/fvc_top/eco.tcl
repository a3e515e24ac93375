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
# The cuts take the platform's via resistances (setRC.tcl) before extraction,
# as for the slice's views.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohms * 1000.0}]
    incr cuts
  }
}
close $rc_file
if {$cuts == 0} {
  utl::error FLW 955 "eco: no via resistance found in $::env(PLATFORM_DIR)/setRC.tcl"
}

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

# Each net's pins and their cells' places, to find the nets that the repair
# changed.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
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

  # AN INCREMENTAL ROUND
  # Only the nets whose pins the repair changes or moves lose their wires and
  # are routed again; the others, the bus among them, keep theirs. (A first
  # version tore up every signal wire and routed the top afresh, and the
  # detailed router ended its first pass with 147,917 markers.)
  remove_fillers
  source $::env(FASTROUTE_TCL)
  source $::env(TOP_FLOW)/grt_layers.tcl
  global_route -start_incremental

  set signatures {}
  set masters {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    dict set signatures [$net getName] [net_signature $net]
  }
  set locked {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
    }
  }
  set cells_before [llength [$block getInsts]]

  # REPAIR
  # The resizer estimates the nets it changes from placement; the others keep
  # their extracted parasitics.
  # The bus bits' port nets keep their straight M7 wires: a buffer on one
  # would be legalized into the channel, far from its bit (post_cts.tcl).
  set bus_port_nets {}
  foreach bterm [$block getBTerms] {
    if {[string match nbr_* [$bterm getName]]} {
      lappend bus_port_nets [$bterm getNet]
      [$bterm getNet] setDoNotTouch 1
    }
  }
  estimate_parasitics -placement
  eco_extract 5_4_eco_routed
  repair_design -slew_margin 10 -verbose
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose
  foreach net $bus_port_nets {
    $net setDoNotTouch 0
  }

  # Only new and resized cells move in legalization.
  set resized 0
  foreach inst $locked {
    if {[[$inst getMaster] getName] eq [dict get $masters [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    } else {
      incr resized
    }
  }
  detailed_placement
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  global_connect
  utl::info FLW 952 "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added, $resized resized"

  # ROUTES
  set torn 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
      odb::dbWire_destroy [$net getWire]
      incr torn
    }
  }
  utl::info FLW 956 "eco: $torn nets lose their wires"
  global_route -end_incremental -allow_congestion -verbose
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
