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

# LOOKUP KEY GATE
# The lookup registers behind u_ingress.u_key_gate (key, handle and length)
# came out 37 to 50 ps before the clock's mean arrival at SS, and port
# registers may lie at most 41.7 ps from it. A buffer ahead of the gate's
# clock pin delays the whole branch by about 15 ps.
# The buffer is made in the database, because the resizer's insert_buffer
# stops here on the placement parasitics of the tree (EST-0104).
set gate [$block findInst u_ingress.u_key_gate.u_icg]
set gate_clock [$gate findITerm CLK]
set source_net [$gate_clock getNet]
set delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] key_gate_delay]
set delayed_net [odb::dbNet_create $block key_gate_clock]
$delayed_net setSigType CLOCK
[$delay findITerm A] connect $source_net
[$delay findITerm Y] connect $delayed_net
$gate_clock disconnect
$gate_clock connect $delayed_net
lassign [$gate getLocation] gate_x gate_y
$delay setLocation $gate_x $gate_y
$delay setPlacementStatus PLACED
utl::info FLW 944 "post_cts: [$gate getName]/CLK behind key_gate_delay"

# REPAIR AGAINST THE BUILT TREE
source $::env(FVC_FLOW)/common/post_cts.tcl
