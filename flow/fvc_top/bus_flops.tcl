# NEIGHBOUR BUS REGISTERS
# Each bit enters on M7 at the south edge and leaves at the same x on the north
# edge. Its first register is put at that x by the arm's south side and its
# second by the north side, with the buffers and inverters between them, so
# that each wire runs straight across a slice. Detailed placement legalizes them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set slice_height [[[ord::get_db] findMaster fvc_slice] getHeight]
set arm_bottom [expr {[$core yMin] + $slice_height}]
set arm_top [expr {[$core yMax] - $slice_height}]

proc single_input_cell {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1 && ![[$inst getMaster] isSequential]}]
}

# Cells from a net forward to the first register, through buffers and inverters
proc chain_forward {net} {
  set cells {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getInst]
        break
      }
    }
    if {$next eq "" || [llength [$net getITerms]] > 2} {
      return [list $cells ""]
    }
    if {[[$next getMaster] isSequential]} {
      return [list $cells $next]
    }
    if {![single_input_cell $next]} {
      return [list $cells ""]
    }
    lappend cells $next
    foreach iterm [$next getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

proc move_to {inst x y} {
  $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2.0)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

set moved 0
foreach bterm [$block getBTerms] {
  if {![string match nbr_in_* [$bterm getName]]} continue
  set out_name [string map {nbr_in_ nbr_out_} [$bterm getName]]
  set x [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$x xMin] + [$x xMax]) / 2}]

  lassign [chain_forward [$bterm getNet]] entry first
  if {$first eq ""} {
    error "bus bit [$bterm getName] reaches no register through buffers alone"
  }
  set first_out ""
  foreach iterm [$first getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set first_out [$iterm getNet]
    }
  }
  lassign [chain_forward $first_out] middle second
  if {$second eq ""} {
    error "bus bit [$bterm getName] has no second register"
  }
  foreach iterm [$second getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set second_out [$iterm getNet]
    }
  }
  set exit_cells {}
  set net $second_out
  while {[$net getBTerms] eq "" || [[lindex [$net getBTerms] 0] getName] ne $out_name} {
    lassign [chain_forward $net] cells end
    if {![llength $cells]} {
      error "bus bit $out_name does not leave its second register through buffers alone"
    }
    lappend exit_cells {*}$cells
    foreach iterm [[lindex $cells end] getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }

  foreach inst $entry {
    move_to $inst $x [expr {$arm_bottom + 270}]
  }
  move_to $first $x [expr {$arm_bottom + 810}]
  foreach inst $middle {
    move_to $inst $x [expr {($arm_bottom + $arm_top) / 2}]
  }
  move_to $second $x [expr {$arm_top - 1080}]
  foreach inst $exit_cells {
    move_to $inst $x [expr {$arm_top - 540}]
  }
  incr moved
}
puts "Neighbour bus: $moved bits placed at their pins' x"
