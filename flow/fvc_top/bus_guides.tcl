# NEIGHBOUR BUS GUIDES
# Each bus bit is a two-pin net from its M7 pin at the die edge to its port
# buffer by the arm's edge, held back from global routing. Its guides are a
# straight M7 column from the pin into the arm and, in the arm, a box on every
# layer from that column to the buffer. The net is then routed like any other.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set core [$block getCoreArea]
set slice_height [[[ord::get_db] findMaster fvc_slice] getHeight]
set arm_bottom [expr {[$core yMin] + $slice_height}]
set arm_top [expr {[$core yMax] - $slice_height}]

proc gcell_index {lines value} {
  set index 0
  for {set i 0} {$i < [llength $lines] - 1} {incr i} {
    if {[lindex $lines $i] <= $value} {
      set index $i
    }
  }
  return $index
}

proc gcell_box {grid_x grid_y column_low row_low column_high row_high} {
  set box [odb::Rect]
  $box init [lindex $grid_x $column_low] [lindex $grid_y $row_low] \
    [lindex $grid_x [expr {$column_high + 1}]] [lindex $grid_y [expr {$row_high + 1}]]
  return $box
}

set layers {}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  lappend layers [$tech findLayer $name]
}
set top_layer [lindex $layers end]

set replaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match nbr_* $name]} continue
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    utl::error FLW 946 "bus_guides: $name reaches [llength $iterms] pins, not one buffer"
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_column [gcell_index $grid_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_row [gcell_index $grid_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  lassign [[lindex $iterms 0] getAvgXY] found buffer_x buffer_y
  set buffer_column [gcell_index $grid_x $buffer_x]
  set buffer_row [gcell_index $grid_y $buffer_y]
  # The arm's first row of gcells is the first that lies wholly in the arm,
  # so that no guide below M7 reaches over a slice.
  if {[string match nbr_in_* $name]} {
    set edge_row [gcell_index $grid_y $arm_bottom]
    if {[lindex $grid_y $edge_row] < $arm_bottom} {
      incr edge_row
    }
  } else {
    set edge_row [expr {[gcell_index $grid_y $arm_top] - 1}]
  }

  $net clearSpecial
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }

  # Straight M7 column from the pin to the arm's edge
  set low [expr {min($pin_row, $edge_row)}]
  set high [expr {max($pin_row, $edge_row)}]
  set guide [odb::dbGuide_create $net $top_layer $top_layer \
    [gcell_box $grid_x $grid_y $pin_column $low $pin_column $high] 0]
  $guide setIsConnectedToTerm 1

  # Every layer between the arm's edge and the buffer
  set column_low [expr {min($pin_column, $buffer_column)}]
  set column_high [expr {max($pin_column, $buffer_column)}]
  set low [expr {min($buffer_row, $edge_row)}]
  set high [expr {max($buffer_row, $edge_row)}]
  for {set index 0} {$index < [llength $layers]} {incr index} {
    set layer [lindex $layers $index]
    set via_layer [lindex $layers [expr {min($index + 1, [llength $layers] - 1)}]]
    set guide [odb::dbGuide_create $net $layer $via_layer \
      [gcell_box $grid_x $grid_y $column_low $low $column_high $high] 0]
    if {$index == 0} {
      $guide setIsConnectedToTerm 1
    }
  }
  incr replaced
}
utl::info FLW 947 "bus_guides: guides of $replaced bus bits replaced"
