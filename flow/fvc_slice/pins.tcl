set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# SIGNAL PINS BY INTERFACE
# Every signal pin is on the north edge, which faces the top's horizontal
# arm, in the order west to east below. The clock sits at the centre.
set west_groups {scan_en scan_in bist_mode bist_ce bist_we bist_addr bist_data rst_n req_ ins_}
set east_groups {fwd_ miss_ bist_fail scan_out}

proc pins_of_group {block prefix} {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {$name eq $prefix || [string match "$prefix\\\[*" $name] || \
                ([string index $prefix end] eq "_" && [string match "$prefix*" $name])} {
            lappend names $name
        }
    }
    return [lsort -dictionary $names]
}

set west_pins {}
foreach group $west_groups {
    lappend west_pins {*}[pins_of_group $block $group]
}
set east_pins {}
foreach group $east_groups {
    lappend east_pins {*}[pins_of_group $block $group]
}
set placed [concat $west_pins $east_pins clk]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [lsearch -exact $placed [$bterm getName]] < 0} {
        utl::error FLW 920 "pins: port [$bterm getName] belongs to no interface group"
    }
}

# FREE M5 TRACKS
# A pin must keep clear of the M5 supply straps that reach the north edge.
set layer [$tech findLayer M5]
set pitch [ord::dbu_to_microns [$layer getPitchX]]
set offset 0.012
set clearance [expr {0.04 + 0.012}]
set top [ord::dbu_to_microns [$die yMax]]
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $layer && [ord::dbu_to_microns [$box yMax]] >= $top - 1.0} {
                lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
            }
        }
    }
}

proc free_tracks {from to pitch offset straps clearance} {
    set tracks {}
    set first [expr {int(ceil(($from - $offset) / $pitch))}]
    for {set k $first} {$offset + $k * $pitch <= $to} {incr k} {
        set x [expr {$offset + $k * $pitch}]
        set clear 1
        foreach strap $straps {
            lassign $strap low high
            if {$x > $low - $clearance && $x < $high + $clearance} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend tracks $x
        }
    }
    return $tracks
}

# PLACEMENT
# Each half spreads its pins evenly over its free tracks, leaving 5 um at the
# corners and 2 um on either side of the clock.
set left [ord::dbu_to_microns [$die xMin]]
set right [ord::dbu_to_microns [$die xMax]]
set centre [expr {($left + $right) / 2.0}]
set clock_track [lindex [free_tracks [expr {$centre - 1.0}] [expr {$centre + 1.0}] $pitch $offset $straps $clearance] 0]
set halves [list \
    [list $west_pins [free_tracks [expr {$left + 5.0}] [expr {$clock_track - 2.0}] $pitch $offset $straps $clearance]] \
    [list $east_pins [free_tracks [expr {$clock_track + 2.0}] [expr {$right - 5.0}] $pitch $offset $straps $clearance]]]

set y [expr {$top - 0.096}]
place_pin -pin_name clk -layer M5 -location [list $clock_track $y] -pin_size {0.024 0.192}
foreach half $halves {
    lassign $half pins tracks
    set count [llength $pins]
    if {$count > [llength $tracks]} {
        utl::error FLW 921 "pins: $count pins for [llength $tracks] tracks"
    }
    set step [expr {double([llength $tracks]) / $count}]
    for {set i 0} {$i < $count} {incr i} {
        set x [lindex $tracks [expr {int(($i + 0.5) * $step)}]]
        place_pin -pin_name [lindex $pins $i] -layer M5 -location [list $x $y] -pin_size {0.024 0.192}
    }
}
utl::info FLW 922 "pins: [llength $west_pins] west of clk and [llength $east_pins] east of it on M5"
