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
# The packet and byte tables stand upright as a mirrored pair, their pins
# facing a shared 20 um channel that holds the counter pipeline. At 33.6 um
# they leave only M6 and two 3.2 um gaps for the arm's traffic, so the pair
# stands just west of the context SRAM, where about 550 nets cross the arm
# against 800 to 900 around the centre.
set regfiles [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [dict get $macros fakeregfile_128x64]]
set regfile_master [[lindex $regfiles 0] getMaster]
set regfile_width [expr {[$regfile_master getWidth] / double($dbu)}]
set regfile_height [expr {[$regfile_master getHeight] / double($dbu)}]
set counter_channel 20.0
set regfile_y [expr {($arm_bottom + $arm_top - $regfile_height) / 2}]
set east_table_right [expr {$context_left - 2.0}]
place_macro -macro_name [[lindex $regfiles 1] getName] -orientation R0 \
  -location [list [expr {$east_table_right - $regfile_width}] $regfile_y]
place_macro -macro_name [[lindex $regfiles 0] getName] -orientation MY \
  -location [list [expr {$east_table_right - 2 * $regfile_width - $counter_channel}] $regfile_y]

foreach inst [concat {*}[dict values [dict filter $macros key fvc_slice fakeregfile_128x64 fakeram7_128x64]]] {
  $inst setPlacementStatus FIRM
}
