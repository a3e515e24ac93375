set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set slice_master [[ord::get_db] findMaster fvc_slice]
set arm_bottom [expr {([$core yMin] + [$slice_master getHeight]) / double($dbu)}]
set arm_top [expr {([$core yMax] - [$slice_master getHeight]) / double($dbu)}]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# NEIGHBOUR BUS
# Bit i of nbr_in and nbr_out share one M7 track, on the south and the north
# edge. The tracks are spread evenly over the free M7 tracks of the core, and a
# track is free when it clears every M7 supply strap by the spacing that the
# layer's table asks next to a strap's width (72 nm for a 0.544 um strap, not
# the plain 32 nm: ten bits on the track next to a strap could not be routed
# legally, runs/top-07).
set m7 [$tech findLayer M7]
set m7_half_width [expr {[$m7 getWidth] / 2.0 / $dbu}]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
      }
    }
  }
}
set straps [lsort -unique -real -index 0 $straps]
if {![llength $straps]} {
  error "no M7 supply straps found: the grid must be built before the bus pins"
}
lassign [lindex $straps 0] strap_left strap_right
set m7_spacing [expr {[$m7 findV55Spacing [expr {round(($strap_right - $strap_left) * $dbu)}] \
  [expr {[$die dy]}]] / double($dbu)}]

set free_tracks {}
set track_grid [$block findTrackGrid $m7]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
foreach track [$track_grid getGridX] {
  set x [expr {$track / double($dbu)}]
  if {$x < $core_left || $x > $core_right} continue
  set clear 1
  foreach strap $straps {
    lassign $strap left right
    if {$x + $m7_half_width + $m7_spacing > $left && $x - $m7_half_width - $m7_spacing < $right} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend free_tracks $x
  }
}

set bus_bits {}
for {set bit 0} {$bit < 512} {incr bit} {
  lappend bus_bits data\[$bit\]
}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend bus_bits side\[$bit\]
}
set spread [expr {[llength $free_tracks] / double([llength $bus_bits])}]
puts [format "Neighbour bus: %d free M7 tracks in the core for %d bits, one bit every %.2f tracks" \
  [llength $free_tracks] [llength $bus_bits] $spread]
set die_top [expr {[$die yMax] / double($dbu)}]
set index 0
foreach bit $bus_bits {
  set x [lindex $free_tracks [expr {int(($index + 0.5) * $spread)}]]
  place_pin -pin_name nbr_in_$bit -layer M7 -location [list $x 0] -pin_size {0.032 0.5} -force_to_die_boundary
  place_pin -pin_name nbr_out_$bit -layer M7 -location [list $x $die_top] -pin_size {0.032 0.5} \
    -force_to_die_boundary
  incr index
}

# WEST AND EAST MOUTHS
set mouth [format "%.3f-%.3f" [expr {$arm_bottom + 0.5}] [expr {$arm_top - 0.5}]]
set_io_pin_constraint -region left:$mouth \
  -pin_names [ports_matching {lkp_* h* clk rst_n scan_*}]
set_io_pin_constraint -region right:$mouth \
  -pin_names [ports_matching {fwd_* insp_* inst_*}]
