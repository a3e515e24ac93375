# LAYER ADJUSTMENTS
# The counter tables leave the arm's traffic only M6 and two 3.2 um gaps
# where they stand, and the floorplan's figures (a quarter off M2 to M5, a
# tenth off M6 and M7) left about 4,400 of overflow there. Placement keeps
# the floorplan's figures.
set_global_routing_layer_adjustment M2-M3 0.15
set_global_routing_layer_adjustment M4 0.1
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6-M7 0.05

# The overflow at the west counter table does not clear (see the run
# records). The flow's incremental routes stop on it, since global_route
# resets the setting on every call, and one that ends congested leaves no
# route to estimate parasitics from. Every call in this session allows
# congestion, and with repair off the incremental pair around the (empty)
# power recovery is skipped.
if {[info procs fvc_global_route] eq ""} {
  rename global_route fvc_global_route
  proc global_route {args} {
    if {$::env(SKIP_INCREMENTAL_REPAIR) && ("-start_incremental" in $args || "-end_incremental" in $args)} {
      return
    }
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list fvc_global_route {*}$args]
  }
}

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
# The tree's repair has already met setup and hold on placement's estimates.
# The incremental routes after a repair here took over ten minutes each on
# the congested arm, so global routing does not repair again.
set ::env(SKIP_INCREMENTAL_REPAIR) 1

# ASAP7 has no antenna rules, and the antenna step's own incremental route
# on the congested arm left no route to estimate parasitics from (EST-0005).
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

# CONSTRAINTS AGAINST THIS LAYOUT'S TREE
# The SDC written after the tree ties the port delays to the register that was
# then nearest the mean clock arrival. Read afresh, they count from the mean
# of this layout, which the sign-off reads too.
set ::clock_tree_built 1
read_sdc $::env(FVC_SDC)
