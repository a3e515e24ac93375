# BUS PORT BUFFERS
# Port buffering leaves each bus bit's new buffer where the legalizer finds
# room, which can be far from the bit's track. Each one is put back at its
# pin's x by the arm's edge, so that the wire over the slice stays straight.
# An output's buffer drives that wire, about 134 um of M7, against the
# outputs' 200 ps limit. Routed in top-18 at SS, the BUFx2 that port
# buffering gives read 185.2 ps on average and up to 286.4 ps, a BUFx3 up to
# 144.8 ps and a BUFx16f 87.4 ps, so each becomes a BUFx6f.
set block [ord::get_db_block]
set core [$block getCoreArea]
set slice_height [[[ord::get_db] findMaster fvc_slice] getHeight]
set arm_bottom [expr {[$core yMin] + $slice_height}]
set arm_top [expr {[$core yMax] - $slice_height}]

set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match nbr_* $name]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    error "bus port $name reaches [llength $iterms] pins, not one buffer"
  }
  set inst [[lindex $iterms 0] getInst]
  if {[string match nbr_in_* $name]} {
    set y [expr {$arm_bottom + 270}]
  } else {
    set y [expr {$arm_top - 540}]
    regexp {_ASAP7_75t_\w+$} [[$inst getMaster] getName] flavour
    $inst swapMaster [[ord::get_db] findMaster BUFx6f$flavour]
  }
  $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2.0)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  incr moved
}
utl::info FLW 945 "resize: $moved bus port buffers at their pins' x"

source $::env(FVC_FLOW)/common/supplies.tcl
