# SLEW ON THE LEGAL PLACEMENT
# repair_design puts its buffers along each net's Steiner tree, over the
# slices too, where no row stands, and detailed placement then moves them to
# the nearest free row. In top-07 two scan-enable buffers went 72 um west
# into the channel and 105 um south to the arm, which left one of them
# 205 um of wire and 358 ps of slew at SS (limit 320) in sign-off. Here
# repair_design runs again on the legal placement, and detailed placement
# after it, up to three rounds while its estimate finds signal pins over the
# limit (the clock nets wait for the tree and are not counted).
source $::env(FVC_FLOW)/common/constraints.tcl
source $::env(LAYER_PARASITICS_FILE)

# OUTPUT PORT BUFFERS
# The outputs have a transition limit at their load (constraints), which
# repair_design does not read. Port buffering left each output's buffer by
# its register, up to 144 um from the pin, and in top-18 63 outputs read over
# 200 ps at SS, scan_out[3] 436.7 ps. Each output more than 20 um from its
# buffer gets a BUFx2 of its own next to the pin, so that the port sees that
# buffer's edge. The buffer by the register keeps the wire, as a BUFx12f where
# the wire is longer than 40 um. Moving that buffer to the pin instead (top-19
# and top-20) left the wire to the register's or the slice's own driver, and
# in top-20 two scan_out wires from u_slice2 read 357.9 ps at SS (limit 320),
# which the global route's repair had not buffered. The bus outputs stay at
# the arm's edge (resize.tcl).
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set pin_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set added 0
set wire_drivers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [string match nbr_* [$bterm getName]]} continue
  set net [$bterm getNet]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1 || ![regexp {^BUFx([0-9]+)f?(_ASAP7_75t_\w+)$} \
      [[[lindex $drivers 0] getMaster] getName] -> strength flavour]} {
    error "detail_place: output [$bterm getName] is not driven by one buffer"
  }
  set driver [lindex $drivers 0]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  lassign [$driver getLocation] driver_x driver_y
  set distance [expr {(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / double($dbu)}]
  if {$distance <= 20} continue
  if {$distance > 40 && $strength < 12} {
    lappend wire_drivers $driver BUFx12f$flavour
  }
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$pin_buffer getWidth]) / double($dbu)}]
  set y [expr {min(max($pin_y - [$pin_buffer getHeight] / 2, [$core yMin]), [$core yMax] - [$pin_buffer getHeight]) / double($dbu)}]
  set buffer [insert_buffer -buffer_cell [$pin_buffer getName] -net [get_nets [$net getName]] \
    -location [list $x $y] -buffer_name port_buffer -net_name port_wire]
  [sta::sta_to_db_inst $buffer] setPlacementStatus PLACED
  incr added
}
# The drivers are resized once every buffer is in, because insert_buffer
# refuses to run on parasitics that a swap has left behind (EST-0104).
foreach {driver master} $wire_drivers {
  $driver swapMaster [[ord::get_db] findMaster $master]
}
utl::info FLW 956 "detail_place: $added output buffers put by their pins,\
  [expr {[llength $wire_drivers] / 2}] wire drivers made BUFx12f"

# Pins over the slew limit on the estimate, leaving out the clock nets. A
# name that cannot be found again counts as a miss. Output ports are left out:
# their buffers are placed and sized for their limit above, and the estimate
# gives the bus outputs' M7 wire the average signal RC.
proc signal_slew_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set misses 0
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq "" && [get_ports -quiet $name] ne ""} continue
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    }
    incr misses
  }
  return $misses
}

for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set misses [signal_slew_misses]
  utl::info FLW 947 "detail_place: round $round, $misses signal pins over the slew limit on the estimate"
  if {$misses == 0 && $round > 1} break
  repair_design_helper
  detailed_placement
  optimize_mirroring
}
estimate_parasitics -placement
utl::info FLW 948 "detail_place: [signal_slew_misses] signal pins over the slew limit after repair"

source $::env(FVC_FLOW)/common/supplies.tcl
