source $::env(TOP_FLOW)/grt_layers.tcl

# NEIGHBOUR BUS OUT OF GLOBAL ROUTING
# The global router takes M7 over a slice as blocked, because it also blocks
# the layer above a macro's M6 obstruction, while the detailed router sees
# the M7 tracks free. The bus bits are held back as special nets here, and
# get guides of their own after global routing (bus_guides.tcl).
set held 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match nbr_* [$bterm getName]]} {
    [$bterm getNet] setSpecial
    incr held
  }
}
utl::info FLW 949 "grt: $held bus bits held back from global routing"

# REPAIR
# Global routing does not repair. The bus bits are held back from it, so its
# estimates read them as wires of no length, and hold repair here chased
# misses of up to 80 ps at the bus registers (1,800 buffers in one run) that
# the routed bus does not have. The tree's repair has met setup and hold on
# placement's estimates, and the ECO judges the routed parasitics.
set ::env(SKIP_INCREMENTAL_REPAIR) 1

# ASAP7 has no antenna rules.
set ::env(SKIP_ANTENNA_REPAIR) 1

# DIE MARGINS
# Below and above the slices only M7 may carry signals, so that no wire jogs
# at the die edge. Made at the floorplan, these blockages kept the grid from
# the rails of the channel's end rows, so they are made here.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
foreach layer_name {M1 M2 M3 M4 M5 M6} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$core yMin]
  odb::dbObstruction_create $block $layer [$die xMin] [$core yMax] [$die xMax] [$die yMax]
}

# M6 OVER THE SLICES
# The slice's own M6 obstruction leaves 0.54 um free at its sides and 0.103 um
# at its pin-free edge, which is the die edge here. A bus bit could leave its
# M7 track through those lanes, so the top blocks M6 over each whole outline.
set m6 [[ord::get_db_tech] findLayer M6]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fvc_slice"} {
    set outline [$inst getBBox]
    odb::dbObstruction_create $block $m6 [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]
  }
}

# SLICE EDGES BELOW M6
# The slice's own obstructions stop short of its outline, and in top-10 the
# router ran an M3 loop of nbr_out_data[300] up the 0.2 um strip inside
# u_slice3's west edge, whose via stack then shorted the M6 blockage. The
# side and outer edges, which hold no pins, are blocked on M1 to M5 for
# 1 um inside the outline, and the sides stop 2 um short of the pin edge.
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set edge [expr {1 * [$block getDbUnitsPerMicron]}]
set clear [expr {2 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fvc_slice"} continue
  set box [$inst getBBox]
  if {[$box yMax] < $die_middle} {
    set strips [list \
      [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $edge}]] \
      [list [$box xMin] [$box yMin] [expr {[$box xMin] + $edge}] [expr {[$box yMax] - $clear}]] \
      [list [expr {[$box xMax] - $edge}] [$box yMin] [$box xMax] [expr {[$box yMax] - $clear}]]]
  } else {
    set strips [list \
      [list [$box xMin] [expr {[$box yMax] - $edge}] [$box xMax] [$box yMax]] \
      [list [$box xMin] [expr {[$box yMin] + $clear}] [expr {[$box xMin] + $edge}] [$box yMax]] \
      [list [expr {[$box xMax] - $edge}] [expr {[$box yMin] + $clear}] [$box xMax] [$box yMax]]]
  }
  foreach layer_name {M1 M2 M3 M4 M5} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    foreach strip $strips {
      odb::dbObstruction_create $block $layer {*}$strip
    }
  }
}

# CONSTRAINTS AGAINST THIS LAYOUT'S TREE
# The SDC written after the tree ties the port delays to the register that was
# then nearest the mean clock arrival. Read afresh, they count from the mean
# of this layout, which the sign-off reads too.
set ::clock_tree_built 1
read_sdc $::env(FVC_SDC)
source $::env(FVC_FLOW)/common/flow_rules.sdc

# SCAN ENABLE BUDGET
# The shift cycle gives scan_en 6 ns after its 4 ns outside the block. The
# top's tree and the slice's own must share it, and the tree that repair left
# untimed reached the east slices' flops 6.3 ns after the port at SS. The
# repair after global routing therefore times scan_en against 5.9 ns, the
# slice view's own tree included.
unset_path_exceptions -setup -from [get_ports scan_en]
set_max_delay 5900 -from [get_ports scan_en]
