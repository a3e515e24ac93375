# SCAN FLOPS
source $::env(FVC_FLOW)/common/scan_swap.tcl

# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set slice_master [[ord::get_db] findMaster fvc_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set arm_bottom [expr {$core_bottom + $slice_height}]
set arm_top [expr {$core_top - $slice_height}]

set macros {}
foreach inst [$block getInsts] {
  dict lappend macros [[$inst getMaster] getName] $inst
}

# SLICES
# The north slices are mirrored about x, so that all four face their ports to
# the arm. The east slices are mirrored about y, which puts every verdict SRAM
# in a corner of the die.
set slice_places [dict create \
  u_slice0 [list $core_left $core_bottom R0] \
  u_slice1 [list [expr {$core_right - $slice_width}] $core_bottom MY] \
  u_slice2 [list $core_left $arm_top MX] \
  u_slice3 [list [expr {$core_right - $slice_width}] $arm_top R180]]
foreach inst [dict get $macros fvc_slice] {
  lassign [dict get $slice_places [$inst getName]] x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# CONTEXT SRAM
# The context table sits at the east end with its pins toward the east mouth,
# where the inspection port registers its read data.
set context [lindex [dict get $macros fakeram7_128x64] 0]
set context_width [expr {[[$context getMaster] getWidth] / double($dbu)}]
set context_height [expr {[[$context getMaster] getHeight] / double($dbu)}]
set context_left [expr {$core_right - 16.0 - $context_width}]
place_macro -macro_name [$context getName] -orientation MY \
  -location [list $context_left [expr {($arm_bottom + $arm_top - $context_height) / 2}]]

# COUNTER REGISTER FILES
# The packet and byte tables stand upright in the vertical channel, one in
# each half, their north or south ends on the arm. In the arm, at 33.6 um in
# 40 um, they left the arm's traffic only M6 and two 3.2 um gaps, and global
# routing ended with 2,835 overflows there (runs/top-06). The channel carries
# no signal pins. Each table stands against the east slice's wall with its
# pin edge west, so that its 212 pins leave through a 3.6 um gap of M3 and M5,
# which is kept free of cells, and reach the counter pipeline in the arm
# within 34 um.
set regfiles [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [dict get $macros fakeregfile_128x64]]
set regfile_master [[lindex $regfiles 0] getMaster]
set regfile_width [expr {[$regfile_master getWidth] / double($dbu)}]
set regfile_height [expr {[$regfile_master getHeight] / double($dbu)}]
# The channel's walls are the placed slices, which place_macro puts on tracks.
set channel_left [[[$block findInst u_slice0] getBBox] xMax]
set channel_right [[[$block findInst u_slice1] getBBox] xMin]
set south_wall [expr {[[[$block findInst u_slice1] getBBox] yMax] / double($dbu)}]
set north_wall [expr {[[[$block findInst u_slice3] getBBox] yMin] / double($dbu)}]
set regfile_x [expr {$channel_right / double($dbu) - 0.2 - $regfile_width}]
place_macro -macro_name [[lindex $regfiles 0] getName] -orientation R0 \
  -location [list $regfile_x [expr {$south_wall - $regfile_height}]]
place_macro -macro_name [[lindex $regfiles 1] getName] -orientation MX \
  -location [list $regfile_x $north_wall]
set pin_gaps {}
foreach regfile $regfiles {
  set box [$regfile getBBox]
  if {[$box xMax] > $channel_right || [$box xMin] < $channel_left} {
    utl::error FLW 960 "floorplan: [$regfile getName] does not fit the channel"
  }
  odb::dbBlockage_create $block $channel_left [$box yMin] [$box xMin] [$box yMax]
  lappend pin_gaps [list $channel_left [$box yMin] [$box xMin] [$box yMax]]
}

# CHANNEL MOUTHS
# Where the arm meets each table, its rows stop at the table's halo, and
# their last 2.4 um east of the west wall have rails fed from one side. In
# the sign-off of top-08 the cells there drew 15.0 mV of static drop (2.14%,
# limit 2%), against 6.5 mV three rows further into the arm. No cell stands
# in the arm's last 1.5 um between the west wall and each table.
set mouth [expr {round(1.5 * $dbu)}]
set mouths {}
foreach regfile $regfiles {
  set box [$regfile getBBox]
  if {[$box yMin] >= $north_wall * $dbu - 1} {
    lappend mouths [list $channel_left [expr {[$box yMin] - $mouth}] [$box xMin] [$box yMin]]
  } else {
    lappend mouths [list $channel_left [$box yMax] [$box xMin] [expr {[$box yMax] + $mouth}]]
  }
}
foreach box $mouths {
  odb::dbBlockage_create $block {*}$box
}

# The rows are cut at each pin gap and each mouth, so that no cell, tap or
# end cap stands there (with the blockages alone, the taps and end caps of
# those rows failed detailed placement's check, DPL-0033). A row crossing a
# gap keeps its parts west and east of it, which the slices and tables cut
# further.
set crossing_rows {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach gap [concat $pin_gaps $mouths] {
    lassign $gap gap_left gap_bottom gap_right gap_top
    if {[$row_box yMax] > $gap_bottom && [$row_box yMin] < $gap_top &&
        [$row_box xMax] > $gap_left && [$row_box xMin] < $gap_right} {
      lappend crossing_rows [list $row $gap]
      break
    }
  }
}
foreach item $crossing_rows {
  lassign $item row gap
  lassign $gap gap_left gap_bottom gap_right gap_top
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [$row getSiteCount]
  lassign [$row getOrigin] origin_x origin_y
  set west_sites [expr {($gap_left - $origin_x) / $spacing}]
  set east_first [expr {($gap_right - $origin_x + $spacing - 1) / $spacing}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $west_sites $spacing
  }
  if {$sites > $east_first} {
    odb::dbRow_create $block ${name}_e $site [expr {$origin_x + $east_first * $spacing}] $origin_y \
      $orient HORIZONTAL [expr {$sites - $east_first}] $spacing
  }
}
utl::info FLW 961 "floorplan: [llength $crossing_rows] rows cut at the counter tables' pin gaps and mouths"

foreach inst [concat {*}[dict values [dict filter $macros key fvc_slice fakeregfile_128x64 fakeram7_128x64]]] {
  $inst setPlacementStatus FIRM
}
