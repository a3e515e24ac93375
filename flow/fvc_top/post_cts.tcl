# SRAM CLOCK PINS ON REGISTER LEAVES
# Each SRAM clock pin joins the nearest leaf net of the ungated clk tree, so
# that it is clocked with the registers around it. A leaf qualifies when its
# driver reaches the clk port through buffers alone and it clocks a flop.
set block [ord::get_db_block]

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc on_ungated_clk {net} {
  for {set depth 0} {$depth < 256} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return 1
      }
    }
    set driver [driver_iterm $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_iterm $net]
  if {$driver eq ""} continue
  set flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
      incr flops
    }
  }
  if {$flops && [on_ungated_clk $net]} {
    lassign [$driver getAvgXY] found x y
    lappend leaves [list $net $x $y]
  }
}
if {![llength $leaves]} {
  utl::error FLW 941 "post_cts: no leaf net of the clk register tree found"
}

foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 942 [format "post_cts: %s/%s on %s, %.1f um from its driver" $inst_name $pin_name \
    [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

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
source $::env(FVC_FLOW)/common/post_cts.tcl
