read_db $::env(DRC_INPUT)
set block [ord::get_db_block]

# ROUTING BLOCKAGES
# The blockages of pre_global_route.tcl steer the routers and are no layout,
# so they are taken out before the check. A blockage is one wide shape to the
# router, which keeps 72 nm from wide M4, and in the first route on the freeze
# outline one M4 line end stopped 67 nm from the blockage at u_slice3's west
# edge, though 355 nm from the slice's own obstruction. The wires are judged
# against the slices' obstructions, as the deck judges the slices' metal.
set blockages [$block getObstructions]
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
utl::info FLW 985 "drc_repair: [llength $blockages] routing blockages taken out"
set reports $::env(DRC_REPORTS)
file mkdir $reports

# TILE-EDGE MARKERS
# check_drc works in tiles of seven gcells and reports false markers on the
# tile lines (on top-09, 394 of its 395 markers lay within 50 nm of one).
# Every marker within 100 nm of a line of its own tiling is set aside, and the
# check runs twice, the second time with its tile lines half a tile away, so
# that a real marker lies clear of the lines in at least one of the runs.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set edge_margin 100

proc set_grid {shift} {
  global block grid grid_x grid_y step_x step_y
  set die [$block getDieArea]
  $grid resetGrid
  set origin [expr {[lindex $grid_x 0] + $shift}]
  $grid addGridPatternX $origin [expr {([$die xMax] - $origin) / $step_x}] $step_x
  set origin [expr {[lindex $grid_y 0] + $shift}]
  $grid addGridPatternY $origin [expr {([$die yMax] - $origin) / $step_y}] $step_y
}

proc near_tile_line {low high lines} {
  global edge_margin
  for {set i 0} {$i < [llength $lines]} {incr i 7} {
    set line [lindex $lines $i]
    if {$high > $line - $edge_margin && $low < $line + $edge_margin} {
      return 1
    }
  }
  return 0
}

# Each marker as {type layer x1 y1 x2 y2 sources}, in database units.
proc router_markers {name shift} {
  global block grid reports
  set_grid $shift
  set tile_x [$grid getGridX]
  set tile_y [$grid getGridY]
  set report $reports/$name.rpt
  file delete $report
  drt::check_drc -output_file $report
  if {![file exists $report]} {
    utl::error FLW 991 "drc_repair: check_drc wrote no report $report"
  }
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  set units [$block getDbUnitsPerMicron]
  set markers {}
  set total 0
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {![regexp {^violation type: (.+)$} $line -> type]} {
      if {[string trim $line] ne ""} {
        utl::error FLW 992 "drc_repair: unread line in $report: $line"
      }
      continue
    }
    set sources_line [lindex $lines [incr i]]
    set box_line [lindex $lines [incr i]]
    if {![regexp {^\s*srcs:(.*)$} $sources_line -> sources]
        || ![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $box_line -> x1 y1 x2 y2 layer]} {
      utl::error FLW 986 "drc_repair: unread marker in $report: $type"
    }
    incr total
    lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}] x1 y1 x2 y2
    if {[near_tile_line $x1 $x2 $tile_x] || [near_tile_line $y1 $y2 $tile_y]} continue
    lappend markers [list $type $layer $x1 $y1 $x2 $y2 [string trim $sources]]
  }
  utl::info FLW 993 "drc_repair: $name: $total markers, [llength $markers] clear of tile lines"
  return $markers
}

proc all_markers {name} {
  global grid grid_x grid_y step_x
  set found [dict create]
  foreach shift [list 0 [expr {7 * $step_x / 2}]] run {a b} {
    foreach marker [router_markers ${name}_$run $shift] {
      dict set found [lrange $marker 0 5] $marker
    }
  }
  set_grid 0
  if {[$grid getGridX] ne $grid_x || [$grid getGridY] ne $grid_y} {
    utl::error FLW 990 "drc_repair: the gcell grid was not restored"
  }
  return [dict values $found]
}

proc marker_text {marker} {
  global block
  lassign $marker type layer x1 y1 x2 y2 sources
  set half_unit [expr {2.0 * [$block getDbUnitsPerMicron]}]
  format "%s on %s at (%.3f, %.3f) um: %s" $type $layer [expr {($x1 + $x2) / $half_unit}] [expr {($y1 + $y2) / $half_unit}] $sources
}

# CHECK
# On top-09 the router's own count ended at zero with one such marker left on
# M3 (a corner 19.7 nm from another, rule 20 nm), which a fresh check finds.
set markers [all_markers check]
foreach marker $markers {
  utl::warn FLW 994 "drc_repair: [marker_text $marker]"
}

# REROUTE
# Every signal net that a marker names loses its wire and is routed again on
# its global-route guides, which the database keeps. The detailed router has
# no incremental mode here, so this is a detailed route of the whole top
# (about as long as the first one) and runs only when a marker is found. Bus
# bits and supply nets are special and are never rerouted.
if {[llength $markers] > 0 && !$::env(DRC_REROUTE)} {
  utl::error FLW 989 "drc_repair: [llength $markers] router markers and no reroute asked for"
}
if {[llength $markers] > 0} {
  set nets [dict create]
  foreach marker $markers {
    set named 0
    # The sources keep the database's escaped names, so they are split, not read as a list.
    foreach source [split [lindex $marker 6] " "] {
      if {![string match net:* $source]} continue
      set net [$block findNet [string range $source 4 end]]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
      dict set nets [$net getName] $net
      set named 1
    }
    if {!$named} {
      utl::error FLW 995 "drc_repair: no routed signal net to reroute at [marker_text $marker]"
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 996 "drc_repair: rerouting [dict size $nets] nets: [dict keys $nets]"
  detailed_route -output_drc $reports/reroute_drc.rpt -droute_end_iter 64 -verbose 1

  set markers [all_markers recheck]
  foreach marker $markers {
    utl::warn FLW 997 "drc_repair: left after rerouting: [marker_text $marker]"
  }
  if {[llength $markers] > 0} {
    utl::error FLW 998 "drc_repair: [llength $markers] router markers remain"
  }
}
utl::info FLW 999 "drc_repair: no router marker"
write_db $::env(DRC_OUTPUT)
