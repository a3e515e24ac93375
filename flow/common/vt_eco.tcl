source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# AN ECO THAT KEEPS EVERY WIRE
# A routed level is mended by threshold-voltage swaps alone: ASAP7's L, R and
# SL cells of one function share their outline and pin shapes, so a swap
# changes no wire and needs no routing. (At the top, two rounds that routed
# again failed: tearing up every signal wire left 147,917 markers after the
# first pass, and an incremental global route followed by the detailed router
# left 530,258, because the router took the whole routed top as new and met
# its old wires.)
# Setup misses take cells of their paths one step faster (R to L, L to SL),
# where their hold allows it; hold misses take cells one step slower (SL to
# L, L to R), where their setup allows it; a pin over its slew limit gets its
# driver one step faster. Each round times the level again on its extracted
# wires. What the swaps cannot mend stays for the sign-off to report.
# ECO_SDC names the level's flow constraints, read with the tree built.
# Margins and rooms in ps, the libraries' time unit. Each level gives its
# margins (ECO_SETUP_MARGIN, ECO_HOLD_MARGIN). At the top they cover the
# difference between this extraction and sign-off's: on the layout of top-08
# this script read setup +2.5 ps and hold met where sign-off read -1.2 ps.
# The slice's hold margin also covers flat timing, which read hold inside the
# slices 2 ps worse than the slice alone (runs/top-07).
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_room 30
set hold_room 10
set rounds 4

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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
# The constraints come after the parasitics: at_mean_arrival picks the port
# budgets' reference register from the clock arrivals of the moment, and on
# top-13 (read before the parasitics) it took one 7.7 ps late at FF, so that
# the ECO read the bus inputs' hold 6.9 ps better than sign-off did.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(FVC_FLOW)/common/flow_rules.sdc
set_propagated_clock [all_clocks]

# Worst and total negative slack from the paths themselves: after
# replace_cell, worst_slack kept reading -872.5 ps at SS from a path that the
# timer no longer reported (a trial on the layout of top-07).
proc eco_worst {side corner} {
  set worst ""
  set total 0.0
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    set total [expr {$total + $slack}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    set path_end [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
    set worst [expr {$path_end eq "" ? 0.0 : [get_property $path_end slack]}]
  }
  return [list $worst $total]
}

proc eco_slack {label} {
  lassign [eco_worst max slow] setup setup_total
  lassign [eco_worst min fast] hold hold_total
  lassign [eco_worst min slow] hold_slow hold_slow_total
  utl::info FLW 950 [format "eco %s: setup slow WNS %.1f TNS %.1f, hold fast WNS %.1f TNS %.1f, hold slow WNS %.1f, %d slew misses" \
    $label $setup $setup_total $hold $hold_total $hold_slow [sta::max_slew_violation_count]]
  return [list $setup $hold $hold_slow]
}

# The master one threshold step away, or "" at the end of the scale.
proc vt_step {master direction} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> stem vt]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set name ${stem}_ASAP7_75t_[lindex $order $index]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# The cells whose output pins lie on a path's data part.
proc path_cells {path_end} {
  set cells {}
  set path [$path_end path]
  if {$path eq "NULL" || $path eq ""} {
    return {}
  }
  foreach pin [$path pins] {
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    # The clock network is left as built.
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    lappend cells [get_cells -of_objects $pin]
  }
  return $cells
}

# The room a swap needs on the other side: every path through a cell runs
# through its output pins, and a register's own inputs see only a change of
# its setup or hold time, for which inputs need a third of the room.
proc has_room {cell side room} {
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_$side]
    if {$slack eq "" || $slack eq "INF"} continue
    set need [expr {[get_property $pin direction] eq "output" ? $room : $room / 3.0}]
    if {$slack < $need} {
      return 0
    }
  }
  return 1
}

set ::swaps {}
proc swap {cell master} {
  replace_cell $cell $master
  dict set ::swaps [[sta::sta_to_db_inst $cell] getName] $master
}

eco_slack before
set swapped 0
if {[catch {
for {set round 1} {$round <= $rounds} {incr round} {
  set changes 0
  set done {}
  # Hold first, then setup, then slew. A swap frees the timer's paths, so
  # each phase gathers its cells before it swaps any.
  foreach {side direction room_side room} [list min slower max $setup_room max faster min $hold_room] {
    set margin [expr {$side eq "min" ? $hold_margin : $setup_margin}]
    set cells {}
    foreach path_end [find_timing_paths -path_delay $side -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1] {
      lappend cells {*}[path_cells $path_end]
      # A slower register needs less hold time on its scan input (SDFHx1 at
      # FF: -4.2 ps L, -6.7 ps R), so a hold miss also tries its end's cell.
      if {$side eq "min" && ![get_property [$path_end pin] is_port]} {
        lappend cells [get_cells -of_objects [$path_end pin]]
      }
    }
    foreach cell $cells {
      set name [get_full_name $cell]
      if {[dict exists $done $name]} continue
      set next [vt_step [get_property $cell ref_name] $direction]
      if {$next eq "" || ![has_room $cell $room_side $room]} continue
      swap $cell $next
      dict set done $name 1
      incr changes
    }
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $cell]
      if {[dict exists $done $name]} continue
      set next [vt_step [get_property $cell ref_name] faster]
      if {$next eq "" || ![has_room $cell min $hold_room]} continue
      swap $cell $next
      dict set done $name 1
      incr changes
    }
  }
  incr swapped $changes
  eco_slack "round $round ($changes swaps)"
  if {$changes == 0} break
}
} message]} {
  utl::error FLW 957 "eco: the swaps stopped: $message $::errorInfo"
}
# What the swaps left, for the log.
report_checks -path_delay min -corner fast -slack_max $hold_margin -group_path_count 10 -format end
report_checks -path_delay max -corner slow -slack_max $setup_margin -group_path_count 10 -format end
report_checks -path_delay min -corner fast -slack_max 0 -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap} -digits 1

# The database read here has lost the router's patches to extract_parasitics,
# so the swaps are written as a list, and vt_apply.tcl makes them on the
# routed database as it was read.
set list_file [open $::env(ECO_SWAPS) w]
dict for {name master} $::swaps {
  puts $list_file [list $name $master]
}
close $list_file
utl::info FLW 952 "eco: [dict size $::swaps] cells take another threshold voltage ($swapped swaps), no cell added or moved"
