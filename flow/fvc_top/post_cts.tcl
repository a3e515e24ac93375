# OUTLYING REGISTERS ON LEAVES OF THEIR OWN
# Global routing keeps the tree's inner nets on M5 and up but takes its
# leaves on M2 and M3: a leaf of u_dispatch.inst_clk that reached 31 um gave
# its registers 83.2 ps of clock slew at TT (limit 60, top-09's first layout).
# The builder clusters registers only on nets of a few hundred (the register
# tree, u_ingress.key_clk and u_hash.t2_clk). On the smaller gated nets the
# last level of the H-tree stays at the branch points beside the gate, 54 um
# from port registers of u_dispatch.inst_clk at the east die edge on top-09's
# placement. A register that a cluster leaves alone gets no leaf buffer and
# hangs one level up, a buffer early (49 ps before the mean at SS).
# Registers more than 20 um from their leaf buffer, or one level short, are
# grouped within 10 um, and each group gets a buffer of its own at its
# median. It copies the leaf buffer, or for registers one level short the
# nearest buffer that the same net drives, and is fed from that buffer's
# net, so the registers keep their level and the long wire is the inner net's.
proc leaf_loads {net} {
  set children {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      # The tree's dummy loads drive nothing.
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend children $inst
      }
    } elseif {[string match SDF* $master] || [string match DFF* $master]} {
      lappend registers $iterm
    }
  }
  return [list $children $registers]
}

proc pin_distance {iterm x y} {
  lassign [$iterm getAvgXY] ok pin_x pin_y
  return [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
}

proc median_of {values} {
  return [lindex [lsort -integer $values] [expr {[llength $values] / 2}]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {20 * $dbu}]
set group_reach [expr {10 * $dbu}]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
set own 0
foreach net $clock_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lassign [leaf_loads $net] children registers
  lassign [$driver getAvgXY] ok driver_x driver_y
  set outlying {}
  foreach iterm $registers {
    set far [pin_distance $iterm $driver_x $driver_y]
    if {[llength $children] > 0 || $far > $reach} {
      lappend outlying [list $far $iterm]
    }
  }
  set outlying [lsort -real -decreasing -index 0 $outlying]

  while {[llength $outlying] > 0} {
    set seed [lindex $outlying 0 1]
    lassign [$seed getAvgXY] ok seed_x seed_y
    set group {}
    set rest {}
    foreach item $outlying {
      set iterm [lindex $item 1]
      if {[llength $group] < 16 && [pin_distance $iterm $seed_x $seed_y] <= $group_reach} {
        lappend group $iterm
      } else {
        lappend rest $item
      }
    }
    set outlying $rest
    set xs {}
    set ys {}
    foreach iterm $group {
      lassign [$iterm getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    set x [median_of $xs]
    set y [median_of $ys]

    if {[llength $children] > 0} {
      set source [lindex $children 0]
      foreach child $children {
        if {[pin_distance [$child findITerm A] $x $y] < [pin_distance [$source findITerm A] $x $y]} {
          set source $child
        }
      }
    } else {
      set source [$driver getInst]
    }
    set buffer [odb::dbInst_create $block [$source getMaster] "clkbuf_own_$own"]
    set own_net [odb::dbNet_create $block "clknet_own_$own"]
    $own_net setSigType CLOCK
    [$buffer findITerm A] connect [[$source findITerm A] getNet]
    [$buffer findITerm Y] connect $own_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $own_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 935 [format "post_cts: %d registers of %s on clkbuf_own_%d, a copy of %s" \
      [llength $group] [$net getName] $own [$source getName]]
    incr own
  }

  # A leaf that lost all its loads goes.
  if {[llength $children] == 0 && [llength [$net getITerms]] == 1} {
    utl::info FLW 936 "post_cts: [[$driver getInst] getName] left without loads and removed"
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

# SLICE CLOCK PINS
# The tree builder hangs each slice's clk pin on a leaf of the macro tree at a
# branch point. On release 1.1 the leaves of u_slice0 and u_slice2 stood 34 um
# from their pins and that of u_slice3 20 um: the pin's 11.4 fF came through
# 1.7 kohm of wire to u_slice0, and flat timing, with the net's top and slice
# parts joined, read hold inside u_slice0 at FF +4.1 ps and inside u_slice2
# +5.7 ps, against +6.7 ps in u_slice1, whose leaf stands 3 um from its pin,
# and in the slice's own sign-off, which drives the pin with a BUFx4. A slice
# whose leaf stands more than 10 um from its pin gets a copy of that leaf
# beside the pin, fed from the leaf's input net: the pin keeps its level and
# the long wire becomes the inner net's, ending on a buffer input.
set slice_leaves 0
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "fvc_slice"} continue
  set clock_pin [$slice findITerm clk]
  set net [$clock_pin getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 927 "post_cts: [$slice getName]/clk is not driven by a clock buffer"
  }
  set leaf [$driver getInst]
  lassign [$clock_pin getAvgXY] ok pin_x pin_y
  lassign [$driver getAvgXY] ok driver_x driver_y
  set far [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]
  if {$far <= 10 * $dbu} {
    utl::info FLW 928 [format "post_cts: %s/clk on %s, %.1f um away, kept" [$slice getName] [$leaf getName] \
      [expr {$far / double($dbu)}]]
    continue
  }
  set master [$leaf getMaster]
  set copy [odb::dbInst_create $block $master "clkbuf_[$slice getName]"]
  set copy_net [odb::dbNet_create $block "clknet_[$slice getName]"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$leaf findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  $clock_pin disconnect
  $clock_pin connect $copy_net
  # Beside the pin, outside the slice edge that holds it.
  set box [$slice getBBox]
  set x [expr {$pin_x - [$master getWidth] / 2}]
  if {abs($pin_y - [$box yMax]) < abs($pin_y - [$box yMin])} {
    set y [expr {[$box yMax] + $dbu}]
  } else {
    set y [expr {[$box yMin] - $dbu - [$master getHeight]}]
  }
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  incr slice_leaves
  utl::info FLW 929 [format "post_cts: %s/clk on clkbuf_%s, a copy of %s that stood %.1f um away" \
    [$slice getName] [$slice getName] [$leaf getName] [expr {$far / double($dbu)}]]
}
if {$own > 0 || $slice_leaves > 0} {
  detailed_placement
}

# LEAF CHECK
# Every register hangs on a leaf buffer at most 25 um away, which stands at
# most 20 um from the median of its registers. The median alone would pass
# top-09's tree, whose leaves reached registers 89 um away.
set misses 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lassign [leaf_loads $net] children registers
  if {[llength $registers] == 0} continue
  lassign [$driver getAvgXY] ok driver_x driver_y
  set xs {}
  set ys {}
  set far 0
  foreach iterm $registers {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
    set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  set off [expr {abs([median_of $xs] - $driver_x) + abs([median_of $ys] - $driver_y)}]
  if {[llength $children] > 0 || $far > 25 * $dbu || $off > 20 * $dbu} {
    utl::warn FLW 937 [format "post_cts: %s drives %d registers %s, farthest %.1f um, median %.1f um away" \
      [[$driver getInst] getName] [llength $registers] \
      [expr {[llength $children] > 0 ? "beside buffers" : "as a leaf"}] \
      [expr {$far / double($dbu)}] [expr {$off / double($dbu)}]]
    incr misses
  }
}
if {$misses > 0} {
  utl::error FLW 938 "post_cts: $misses clock nets fail the leaf check"
}
utl::info FLW 939 "post_cts: $own register groups on leaves of their own, every leaf within 25 um"

# GATES OF PORT REGISTERS
# Registers on port paths may lie at most 41.7 ps (5% of the period) from the
# clock's mean arrival at every corner. The builder balances the gated
# branches short of the registers that hang on the root: the lookup
# registers behind u_ingress.u_key_gate came out 37 to 50 ps early at SS,
# and after the counter tables moved to the channel the inspection outputs'
# gate 44 ps early. Each clock gate whose port registers arrive on average
# more than 20 ps before the mean at SS (placement's estimate of the tree)
# gets BUFx2 cells ahead of its clock pin, about 15 ps each, enough to bring
# that average within 20 ps.
# The buffers are made in the database, because the resizer's insert_buffer
# stops here on the placement parasitics of the tree (EST-0104).
set ::clock_tree_built 1
read_sdc $::env(FVC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# scan_en is free in the flow's constraints but held in both modes, so its
# paths make no port registers.
set port_registers {}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend inputs $port
  }
}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] 1
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {
  set pin [get_property $path startpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] 1
  }
}
# Arrivals at SS by register name, without the database's escapes.
set arrivals {}
set times {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  if {[dict exists $corners slow]} {
    dict set arrivals [string map {\\ {}} [get_full_name [$pin instance]]] [dict get $corners slow]
    lappend times [dict get $corners slow]
  }
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

# The registers behind each gate, through the buffers of its branch.
proc gate_registers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found [$inst getName]
      }
    }
  }
  return $found
}

set delayed 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set late {}
  foreach name [gate_registers [[$gate findITerm GCLK] getNet]] {
    set name [string map {\\ {}} $name]
    if {[dict exists $port_registers $name] && [dict exists $arrivals $name]} {
      lappend late [dict get $arrivals $name]
    }
  }
  if {![llength $late]} continue
  set early_ps [expr {($mean - [tcl::mathop::+ {*}$late] / [llength $late]) * 1e12}]
  if {$early_ps <= 20.0} continue
  set count [expr {int(ceil(($early_ps - 20.0) / 15.0))}]
  set gate_clock [$gate findITerm CLK]
  set net [$gate_clock getNet]
  lassign [$gate getLocation] gate_x gate_y
  for {set i 0} {$i < $count} {incr i} {
    set name "[string map {. _ \[ _ \] _ \\ {}} [$gate getName]]_delay$i"
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    set delayed_net [odb::dbNet_create $block ${name}_clock]
    $delayed_net setSigType CLOCK
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delayed_net
    $delay setLocation $gate_x $gate_y
    $delay setPlacementStatus PLACED
    set net $delayed_net
  }
  $gate_clock disconnect
  $gate_clock connect $net
  incr delayed
  utl::info FLW 944 [format "post_cts: %s/CLK behind %d BUFx2, its %d port registers %.1f ps before the mean" \
    [$gate getName] $count [llength $late] $early_ps]
}
utl::info FLW 945 [format "post_cts: %d clock gates delayed, clk mean %.1f ps at SS (placement estimate)" \
  $delayed [expr {$mean * 1e12}]]

# REPAIR AGAINST THE BUILT TREE
# The SRAM clock pins get their leaf twins in the common script, which then
# repairs setup and hold.
# Hold at the bus inputs is repaired with 58 ps in hand (flow.sdc reads
# ::fvc_bus_hold_margin). With 40 ps, top-14 met hold at FF on those paths by
# 5.7 ps against the 6 ps aim. With 46, top-18 met it by 7.0 ps, and top-19,
# whose placement moved the output buffers, missed it by 0.3 ps at
# u_nbr_bus.first_data_q[468] (its ECO read +2.3 ps, and every cell of the
# path was already at the slowest threshold voltage). The 12 ps added cover
# that swing of 7.3 ps between placements and the 6 ps aim. The bus inputs
# had at least 88.7 ps of setup slack at SS in top-19.
# Placement's estimate reads each bit's wire from its
# pin at the south edge to its first register at the platform's average
# signal RC, and the routed bit runs on M7: on the layout of top-07 the
# estimate read hold at those 576 registers 8 to 44 ps better than the
# extracted layout (median 34 ps), and 323 of them missed hold at FF by up
# to 19.8 ps.
# The bus bits' port nets are held in this repair: each runs straight over a
# slice on M7 from its pin to its buffer by the arm, and a hold buffer put on
# it is legalized into the channel, 70 um from its bit (26,982 overflows at
# global routing in the first run of top-08). Hold is mended behind the buffer.
set bus_port_nets {}
foreach bterm [$block getBTerms] {
  if {[string match nbr_* [$bterm getName]]} {
    lappend bus_port_nets [$bterm getNet]
    [$bterm getNet] setDoNotTouch 1
  }
}
utl::info FLW 946 "post_cts: [llength $bus_port_nets] bus port nets held in the repair"
set ::fvc_bus_hold_margin 58
source $::env(FVC_FLOW)/common/post_cts.tcl
unset ::fvc_bus_hold_margin
foreach net $bus_port_nets {
  $net setDoNotTouch 0
}
# The constraints that the later stages inherit are the plain ones.
read_sdc $::env(FVC_SDC)
source $::env(FVC_FLOW)/common/flow_rules.sdc
