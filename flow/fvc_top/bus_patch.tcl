# BUS BITS STRAIGHT OVER THE SLICES
# Each bus bit runs on M7 over a slice from its pin to the arm, where the
# slice's own M1 to M6 lie below. In top-08 the router moved one bit's column
# one track over near its pin (nbr_in_side[52], x 300.176 to 300.240 um) with
# an M6 jog above u_slice1: a short with the slice's M6 and a V6 spacing
# marker that 64 iterations did not clear. This script finds every bus bit
# whose wire has anything but M7 over a slice, and puts its column back on
# the pin's track, with the jog moved to the arm, where the wire leaves M7
# through a via to M6: the column reaches that via's y at the pin's x, a new
# V6 via stands there, and M6 runs along to the old via's x. Every other
# shape of the wire stays as routed. A wire of another form stops the script.
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set slice_height [[[ord::get_db] findMaster fvc_slice] getHeight]
set arm_bottom [expr {[$core yMin] + $slice_height}]
set arm_top [expr {[$core yMax] - $slice_height}]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
# The slices' spans in x: a bit over the channel between them has the
# channel's own layers below, where the router may jog it.
set ::slice_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fvc_slice"} {
    lappend ::slice_spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
proc over_slice {x} {
  foreach span $::slice_spans {
    if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# The wire as a list of elements: {wire LAYER x1 y1 x2 y2}, {via VIA x y},
# and {patch LAYER x y} where the router added a patch at that point.
proc wire_elements {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set elements {}
  set layer ""
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
              || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
      set last ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$last ne ""} {
        lassign $last lx ly
        if {$lx != $x || $ly != $y} {
          lappend elements [list wire $layer $lx $ly $x $y]
        }
      }
      set last [list $x $y]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      lassign $last x y
      lappend elements [list via $via $x $y]
      # The path goes on from the via on its other layer.
      if {[[$via getBottomLayer] getName] eq [$layer getName]} {
        set layer [$via getTopLayer]
      } else {
        set layer [$via getBottomLayer]
      }
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      utl::error FLW 980 "bus_patch: a block via in a bus wire is not handled"
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      # The patch's offsets are not readable from Tcl; they are taken from
      # the DEF (def_patches) before the wire is written again.
      lassign $last x y
      lappend elements [list patch $layer $x $y]
    } elseif {$op == $odb::dbWireDecoder_ITERM || $op == $odb::dbWireDecoder_BTERM || $op == $odb::dbWireDecoder_RULE} {
      continue
    } else {
      utl::error FLW 981 "bus_patch: wire opcode $op is not handled"
    }
  }
  return $elements
}

proc write_elements {net elements} {
  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach element $elements {
    lassign $element kind what a b c d
    if {$kind eq "wire"} {
      $encoder newPath $what ROUTED
      $encoder addPoint $a $b
      $encoder addPoint $c $d
    } elseif {$kind eq "via"} {
      $encoder newPath [$what getBottomLayer] ROUTED
      $encoder addPoint $a $b
      $encoder addTechVia $what
    } else {
      lassign $c x1 y1 x2 y2
      $encoder newPath $what ROUTED
      $encoder addPoint $a $b
      $encoder addRect $x1 $y1 $x2 $y2
    }
  }
  $encoder end
}

# The router's patches of a net as {LAYER x y {dx1 dy1 dx2 dy2}}, read from
# a DEF of the database.
set def_file $::env(ECO_OUTPUT).patches.def
write_def $def_file
set def_stream [open $def_file]
set def_text [read $def_stream]
close $def_stream
file delete $def_file
set nets_at [string first "\nNETS " $def_text]
proc def_patches {name} {
  global def_text nets_at
  set pattern "\n\\s*- [string map {\[ \\\[ \] \\\] . \\. $ \\$} $name] "
  if {![regexp -indices -start $nets_at $pattern $def_text found]} {
    utl::error FLW 987 "bus_patch: $name is not in the DEF's nets"
  }
  set start [lindex $found 0]
  set end [string first ";" $def_text $start]
  set patches {}
  foreach {match layer x y x1 y1 x2 y2} [regexp -all -inline \
      {(M\d+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
      [string range $def_text $start $end]] {
    lappend patches [list $layer $x $y [list $x1 $y1 $x2 $y2]]
  }
  return $patches
}

set patched 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match nbr_* $name]} continue
  set net [$bterm getNet]
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 982 "bus_patch: $name has no wire"
  }
  set south [string match nbr_in_* $name]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set elements [wire_elements [$net getWire]]
  # A bit has left its pin's track if an M7 piece off the pin's x starts
  # more than 1 um inside a slice. Bits over the channel are left as routed
  # (on top-09 the router jogged nbr_out_data[281] there, at x 151.5 um, with
  # no marker).
  set bad 0
  foreach element $elements {
    lassign $element kind what a b c d
    if {$kind ne "wire" || [$what getName] ne "M7" || ($a == $pin_x && $c == $pin_x)} continue
    foreach x [list $a $c] y [list $b $d] {
      if {($south ? $y < $arm_bottom - 1000 : $y > $arm_top + 1000) && [over_slice $x]} {
        set bad 1
      }
    }
  }
  if {!$bad} continue

  # The via where the wire leaves M7 in the arm: the M6-M7 via nearest the
  # arm's edge on the far side from the pin.
  set exit ""
  foreach element $elements {
    lassign $element kind what a b
    if {$kind ne "via" || [[$what getBottomLayer] getName] ne "M6"} continue
    if {$south ? $b < $arm_bottom : $b > $arm_top} continue
    if {$exit eq "" || abs($b - ($south ? $arm_bottom : $arm_top)) < abs([lindex $exit 3] - ($south ? $arm_bottom : $arm_top))} {
      set exit $element
    }
  }
  if {$exit eq ""} {
    utl::error FLW 983 "bus_patch: $name leaves M7 over a slice and has no M6-M7 via in the arm"
  }
  lassign $exit kind via exit_x exit_y
  # The column starts where the routed one started inside the pin.
  set pin_y ""
  foreach element $elements {
    lassign $element kind what a b c d
    if {$kind ne "wire" || [$what getName] ne "M7"} continue
    foreach y [list $b $d] {
      if {$pin_y eq "" || ($south ? $y < $pin_y : $y > $pin_y)} {
        set pin_y $y
      }
    }
  }
  set low [expr {min($pin_y, $exit_y)}]
  set high [expr {max($pin_y, $exit_y)}]
  # Everything on M6 and M7 between the pin and the exit via's row goes (the
  # column, the jog, the exit via and the M6 along the exit row); the M6
  # along the exit row comes back as one piece from the pin's x.
  set row_low [expr {min($pin_x, $exit_x)}]
  set row_high [expr {max($pin_x, $exit_x)}]
  set kept {}
  foreach element $elements {
    lassign $element kind what a b c d
    if {$kind eq "via"} {
      if {$b >= $low && $b <= $high && ([string match *67* [$what getName]] || $b != $exit_y)} continue
    } elseif {$kind eq "wire" && [$what getName] in {M6 M7} && min($b, $d) >= $low && max($b, $d) <= $high} {
      if {[$what getName] eq "M6" && $b == $exit_y && $d == $exit_y} {
        set row_low [expr {min($row_low, $a, $c)}]
        set row_high [expr {max($row_high, $a, $c)}]
      }
      continue
    }
    lappend kept $element
  }
  lappend kept [list wire $m7 $pin_x $pin_y $pin_x $exit_y]
  lappend kept [list via $via $pin_x $exit_y]
  lappend kept [list wire $m6 $row_low $exit_y $row_high $exit_y]
  # Each patch kept takes its offsets from the DEF; those over the slice go.
  set patches [def_patches $name]
  set written {}
  foreach element $kept {
    lassign $element kind what a b
    if {$kind ne "patch"} {
      lappend written $element
      continue
    }
    if {$south ? $b < $arm_bottom : $b > $arm_top} continue
    set found ""
    foreach patch $patches {
      lassign $patch layer x y offsets
      if {$layer eq [$what getName] && $x == $a && $y == $b} {
        set found $offsets
      }
    }
    if {$found eq ""} {
      utl::error FLW 988 "bus_patch: no DEF patch of $name on [$what getName] at $a $b"
    }
    lappend written [list patch $what $a $b $found]
  }
  write_elements $net $written
  utl::info FLW 984 [format "bus_patch: %s back on its pin's track at x %.3f um, jog to %.3f um at y %.3f um in the arm" \
    $name [expr {$pin_x / 1000.0}] [expr {$exit_x / 1000.0}] [expr {$exit_y / 1000.0}]]
  incr patched
}
utl::info FLW 985 "bus_patch: $patched bus bits patched"
write_db $::env(ECO_OUTPUT)
