# DIE FROM THE SLICE OUTLINE
# The four slices stand flush with the core edges. The vertical channel between
# them is 12 um, which fixes the width, and the horizontal arm takes what is left
# of the square. A slice 14 um wider than it is tall gives a 40 um arm.
set slice [[ord::get_db] findMaster fvc_slice]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]

set margin 2.16
set channel 12.0
set side [expr {2 * $slice_width + $channel + 2 * $margin}]
# Round the side down to whole sites so that the channel stays within 12 um.
set side [expr {floor($side / 0.054 + 1e-6) * 0.054}]
set arm [expr {$side - 2 * $margin - 2 * $slice_height}]
if {$arm < 30.0} {
  error "slice outline $slice_width x $slice_height leaves an arm of only $arm um"
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $side $side]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$side - $margin}] [expr {$side - $margin}]]
puts [format "Die %.3f um square, slice %.3f x %.3f um, channel %.3f um, arm %.3f um" \
  $side $slice_width $slice_height [expr {$side - 2 * $margin - 2 * $slice_width}] $arm]
