set block [ord::get_db_block]

# SRAMS BY KIND
set tags {}
set verdict {}
set descriptors {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x64 { lappend tags [$inst getName] }
        fakeram_256x128 { lappend verdict [$inst getName] }
        fakeram7_256x32 { lappend descriptors [$inst getName] }
    }
}
set tags [lsort -dictionary $tags]
if {[llength $tags] != 4 || [llength $verdict] != 1 || [llength $descriptors] != 1} {
    utl::error FLW 910 "macros: expected 4 tag, 1 verdict and 1 descriptor SRAM"
}

# ONE ROW ALONG THE SOUTH EDGE
# Every SRAM pin sits on one long edge. The row is built from mirrored pairs
# whose pin edges face a shared channel: the verdict SRAM (MY, at the corner)
# with the descriptor SRAM, then tag ways 0 and 1, then ways 2 and 3. The
# channel holds the compare logic and the hold buffers of the SRAM inputs.
set channel 10.0
set pairs [list \
    [list $verdict [lindex $descriptors 0]] \
    [lrange $tags 0 1] \
    [lrange $tags 2 3]]

set core [$block getCoreArea]
set x [ord::dbu_to_microns [$core xMin]]
set y [ord::dbu_to_microns [$core yMin]]
foreach pair $pairs {
    lassign $pair west east
    set west_width [ord::dbu_to_microns [[[$block findInst $west] getMaster] getWidth]]
    place_macro -macro_name $west -location [list $x $y] -orientation MY
    set x [expr {$x + $west_width + $channel}]
    set east_width [ord::dbu_to_microns [[[$block findInst $east] getMaster] getWidth]]
    place_macro -macro_name $east -location [list $x $y] -orientation R0
    set x [expr {$x + $east_width}]
}
if {$x > [ord::dbu_to_microns [$core xMax]]} {
    utl::error FLW 911 "macros: the SRAM row is [format %.2f $x] um wide, wider than the core"
}
