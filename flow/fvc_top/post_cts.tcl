set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LEAVES THAT REACH FAR
# Global routing keeps the tree's inner nets on M5 and up, but its leaves,
# like signal nets, take M2 and M3. The builder left the leaf of seven port
# registers of u_dispatch.inst_clk at the east die edge 31 um from its
# buffer, and routed on 36 um of M2 and 49 um of M3 its last wire took 27 ps
# and gave them 83.2 ps of clock slew at TT (limit 60; sign-off of top-09's
# first layout), and a hold miss of 10.1 ps at FF. A leaf buffer whose
# farthest sink lies more than 20 um away is moved to the sinks' median, so
# that the long wire is the inner net's, on M5 and M6.
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend sinks [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || [llength $sinks] == 0} continue
  set leaf 1
  foreach sink $sinks {
    if {[string match clkbuf_* [$sink getName]] || [[$sink getMaster] isBlock]} {
      set leaf 0
    }
  }
  if {!$leaf} continue
  lassign [$driver getLocation] driver_x driver_y
  set xs {}
  set ys {}
  set far 0
  foreach sink $sinks {
    lassign [$sink getLocation] x y
    lappend xs $x
    lappend ys $y
    set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {$far <= 20 * $dbu} continue
  set middle [expr {[llength $sinks] / 2}]
  set x [lindex [lsort -integer $xs] $middle]
  set y [lindex [lsort -integer $ys] $middle]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  utl::info FLW 935 [format "post_cts: %s moved %.1f um to the median of its %d sinks (farthest %.1f um)" \
    [$driver getName] [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}] [llength $sinks] \
    [expr {$far / double($dbu)}]]
  incr moved
}
if {$moved > 0} {
  detailed_placement
}
utl::info FLW 936 "post_cts: $moved leaf buffers moved to their sinks"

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
# Hold at the bus inputs is repaired with 40 ps in hand (flow.sdc reads
# ::fvc_bus_hold_margin). Placement's estimate reads each bit's wire from its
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
set ::fvc_bus_hold_margin 40
source $::env(FVC_FLOW)/common/post_cts.tcl
unset ::fvc_bus_hold_margin
foreach net $bus_port_nets {
  $net setDoNotTouch 0
}
# The constraints that the later stages inherit are the plain ones.
read_sdc $::env(FVC_SDC)
source $::env(FVC_FLOW)/common/flow_rules.sdc
