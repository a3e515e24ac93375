set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# CHAIN PLAN
if {![info exists ::env(FVC_SCAN_CHAINS)] || [string trim $::env(FVC_SCAN_CHAINS)] eq ""} {
    utl::error FLW 910 "scan_stitch: FVC_SCAN_CHAINS is empty"
}
set not_last {}
if {[info exists ::env(FVC_SCAN_NOT_LAST)]} {
    set not_last $::env(FVC_SCAN_NOT_LAST)
}

set plan {}
foreach entry $::env(FVC_SCAN_CHAINS) {
    if {![regexp {^([^:]+):([0-9]+)(?:-([0-9]+))?$} $entry -> port first last]} {
        utl::error FLW 911 "scan_stitch: cannot read chain entry '$entry'"
    }
    if {$last eq ""} {
        set last $first
    }
    if {$last < $first} {
        utl::error FLW 911 "scan_stitch: chain entry '$entry' runs backwards"
    }
    for {set index $first} {$index <= $last} {incr index} {
        if {[info exists chain_port($index)]} {
            utl::error FLW 912 "scan_stitch: chain $index is listed twice"
        }
        set chain_port($index) $port
        foreach side {scan_in scan_out} {
            if {[$block findBTerm "$side\[$index\]"] eq "NULL"} {
                utl::error FLW 912 "scan_stitch: chain $index has no port $side\[$index\]"
            }
        }
    }
    lappend plan $port $first $last
}

# Scan ports outside the plan belong to the slices' own chains, which the
# RTL wires to the slice pins. Each of those must reach a slice already,
# through the buffers that timing-driven placement may have put in between.
proc fvc_scan_reaches_block {net} {
    set pending [list $net]
    set seen {}
    while {[llength $pending] > 0 && [llength $seen] < 64} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                return 1
            }
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                foreach other [$inst getITerms] {
                    if {[[$other getMTerm] getSigType] eq "SIGNAL" && $other ne $iterm} {
                        lappend pending [$other getNet]
                    }
                }
            }
        }
    }
    return 0
}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[([0-9]+)\]$} [$bterm getName] -> side index]} {
        continue
    }
    if {![info exists chain_port($index)] && ![fvc_scan_reaches_block [$bterm getNet]]} {
        utl::error FLW 913 "scan_stitch: [$bterm getName] is in no chain of the plan and reaches no slice"
    }
}

# CLOCK DOMAINS
# Each clock net is followed through buffers, inverters and the clock gates
# (CLK to GCLK). Macro clock pins end the trace. Each flop also notes the
# last gate on its way, or the port for a free one.
foreach {port first last} $plan {
    if {[info exists flops($port)]} {
        continue
    }
    set flops($port) {}
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 914 "scan_stitch: no clock port $port"
    }
    set pending [list [list [$bterm getNet] $port]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending end] net gate
        set pending [lrange $pending 0 end-1]
        if {[info exists visited($port,[$net getId])]} {
            continue
        }
        set visited($port,[$net getId]) 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$inst getName]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                continue
            }
            if {[string match SDFH* [$master getName]] && $pin eq "CLK"} {
                if {[info exists domain($name)] && $domain($name) ne $port} {
                    utl::error FLW 915 "scan_stitch: $name is clocked from both $domain($name) and $port"
                }
                if {![info exists domain($name)]} {
                    set domain($name) $port
                    set flop_gate($name) $gate
                    lappend flops($port) $inst
                }
                continue
            }
            if {[string match ICG* [$master getName]] && $pin eq "CLK"} {
                set next [[$inst findITerm GCLK] getNet]
                if {$next ne "NULL"} {
                    lappend pending [list $next $name]
                }
                continue
            }
            set inputs 0
            set outputs {}
            foreach other [$inst getITerms] {
                if {[[$other getMTerm] getSigType] ni {SIGNAL CLOCK}} {
                    continue
                }
                if {[$other isInputSignal]} {
                    incr inputs
                } elseif {[$other isOutputSignal]} {
                    lappend outputs $other
                }
            }
            if {$inputs == 1 && [llength $outputs] == 1} {
                if {[[lindex $outputs 0] getNet] ne "NULL"} {
                    lappend pending [list [[lindex $outputs 0] getNet] $gate]
                }
                continue
            }
            utl::warn FLW 916 "scan_stitch: clock $port ends at $name/$pin"
        }
    }
    utl::info FLW 917 "scan_stitch: [llength $flops($port)] scan flops on $port"
}

set unknown {}
set scan_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    incr scan_flops
    if {![info exists domain([$inst getName])]} {
        lappend unknown [$inst getName]
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        utl::error FLW 918 "scan_stitch: [$inst getName] is stitched already"
    }
}
if {[llength $unknown] > 0} {
    utl::error FLW 919 "scan_stitch: [llength $unknown] scan flops of no listed clock, such as [lrange $unknown 0 4]"
}

# ORDERING
# Points are {inst major minor}. Bands of the given width across the major
# axis are walked in order, each in the opposite direction to the last.
proc fvc_scan_serpentine {points descending} {
    if {[llength $points] == 0} {
        return {}
    }
    set majors [lsort -real [lmap point $points {lindex $point 1}]]
    set minors [lsort -real [lmap point $points {lindex $point 2}]]
    set span_major [expr {max(1.0, [lindex $majors end] - [lindex $majors 0])}]
    set span_minor [expr {max(1.0, [lindex $minors end] - [lindex $minors 0])}]
    set width [expr {2.0 * sqrt($span_major * $span_minor / [llength $points])}]
    foreach point $points {
        lappend band([expr {int(floor(([lindex $point 1] - [lindex $majors 0]) / $width))}]) $point
    }
    set order {}
    foreach index [lsort -integer [array names band]] {
        set direction [expr {$descending ? "-decreasing" : "-increasing"}]
        foreach point [lsort -real $direction -index 2 $band($index)] {
            lappend order [lindex $point 0]
        }
        set descending [expr {!$descending}]
    }
    return $order
}

# Neighbours behind different clock gates differ in clock arrival by up to
# the skew, and each such link needs hold buffers. The walk is therefore cut
# into segments of about 200 flops, and within a segment the flops of one
# gate follow each other, groups in the order that the walk meets them.
proc fvc_scan_group {order gates} {
    set segments [expr {max(1, round([llength $order] / 200.0))}]
    set result {}
    set previous ""
    for {set segment 0} {$segment < $segments} {incr segment} {
        set first [expr {$segment * [llength $order] / $segments}]
        set last [expr {($segment + 1) * [llength $order] / $segments - 1}]
        set members [dict create]
        set rank [dict create]
        for {set position $first} {$position <= $last} {incr position} {
            set gate [dict get $gates [lindex $order $position]]
            dict lappend members $gate [lindex $order $position]
            dict incr rank $gate $position
        }
        set ranked {}
        dict for {gate list} $members {
            set mean [expr {double([dict get $rank $gate]) / [llength $list]}]
            if {$gate eq $previous} {
                set mean -1.0
            }
            lappend ranked [list $gate $mean]
        }
        foreach item [lsort -real -index 1 $ranked] {
            lappend result {*}[dict get $members [lindex $item 0]]
            set previous [lindex $item 0]
        }
    }
    return $result
}

proc fvc_scan_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

foreach {port first last} $plan {
    set count [expr {$last - $first + 1}]
    set total [llength $flops($port)]
    if {$total < $count} {
        utl::error FLW 920 "scan_stitch: $total flops on $port cannot fill $count chains"
    }

    # Chains run between their ports. Far apart ports give strips walked
    # from the input side to the output side, ports on one edge give strips
    # walked inward and back.
    set in_x 0.0
    set in_y 0.0
    set out_x 0.0
    set out_y 0.0
    for {set index $first} {$index <= $last} {incr index} {
        lassign [fvc_scan_centre [[$block findBTerm "scan_in\[$index\]"] getBBox]] x y
        set in_x [expr {$in_x + $x / $count}]
        set in_y [expr {$in_y + $y / $count}]
        lassign [fvc_scan_centre [[$block findBTerm "scan_out\[$index\]"] getBBox]] x y
        set out_x [expr {$out_x + $x / $count}]
        set out_y [expr {$out_y + $y / $count}]
    }
    set dx [expr {$out_x - $in_x}]
    set dy [expr {$out_y - $in_y}]
    set reach [expr {0.25 * min([$die dx], [$die dy])}]
    if {hypot($dx, $dy) > $reach} {
        set style through
        set along_x [expr {abs($dx) >= abs($dy)}]
        set sign [expr {($along_x ? $dx : $dy) >= 0 ? 1.0 : -1.0}]
    } else {
        set style return
        set edges [list \
            west [expr {$in_x - [$die xMin]}] east [expr {[$die xMax] - $in_x}] \
            south [expr {$in_y - [$die yMin]}] north [expr {[$die yMax] - $in_y}]]
        set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]
        set along_x [expr {$edge in {west east}}]
        set sign [expr {$edge in {west south} ? 1.0 : -1.0}]
    }

    # Major coordinate runs away from the input ports, minor along them.
    set points {}
    foreach inst $flops($port) {
        lassign [fvc_scan_centre [$inst getBBox]] x y
        if {$along_x} {
            lappend points [list $inst [expr {$sign * ($x - $in_x)}] $y]
        } else {
            lappend points [list $inst [expr {$sign * ($y - $in_y)}] $x]
        }
    }
    set points [lsort -real -index 2 $points]
    set in_minor [expr {$along_x ? $in_y : $in_x}]

    # Strips in minor order go to chains in the order of their inputs.
    set indices {}
    for {set index $first} {$index <= $last} {incr index} {
        lassign [fvc_scan_centre [[$block findBTerm "scan_in\[$index\]"] getBBox]] x y
        lappend indices [list $index [expr {$along_x ? $y : $x}]]
    }
    set indices [lmap item [lsort -real -index 1 $indices] {lindex $item 0}]

    for {set strip 0} {$strip < $count} {incr strip} {
        set index [lindex $indices $strip]
        set part [lrange $points [expr {$strip * $total / $count}] [expr {($strip + 1) * $total / $count - 1}]]
        set middle [lindex $part [expr {[llength $part] / 2}] 2]
        if {$style eq "through"} {
            set order [fvc_scan_serpentine $part [expr {$in_minor > $middle}]]
        } else {
            set near [lrange $part 0 [expr {[llength $part] / 2 - 1}]]
            set far [lrange $part [expr {[llength $part] / 2}] end]
            if {$in_minor > $middle} {
                lassign [list $far $near] near far
            }
            set back [lmap point $far {lreplace $point 1 1 [expr {-[lindex $point 1]}]}]
            set order [concat [fvc_scan_serpentine $near [expr {$in_minor > $middle}]] \
                [fvc_scan_serpentine $back [expr {$in_minor <= $middle}]]]
        }

        set gates [dict create]
        foreach inst $order {
            dict set gates $inst $flop_gate([$inst getName])
        }
        set order [fvc_scan_group $order $gates]

        # The last flop must not be a synchronizer's first stage, so the
        # nearest flop that may end the chain takes its place.
        set end [expr {[llength $order] - 1}]
        while {$end >= 0} {
            set name [string map {\\ {}} [[lindex $order $end] getName]]
            set held 0
            foreach pattern $not_last {
                if {[string match $pattern $name]} {
                    set held 1
                }
            }
            if {!$held} {
                break
            }
            incr end -1
        }
        if {$end < 0} {
            utl::error FLW 921 "scan_stitch: every flop of chain $index matches FVC_SCAN_NOT_LAST"
        }
        set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
        set chain($index) $order
    }
}

# STITCHING
# The chain's input and output get a buffer of their own, placed at the
# port and legalized with the rest.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach port_name {scan_in scan_out} {
    foreach index [array names chain_port] {
        set bterm [$block findBTerm "$port_name\[$index\]"]
        lassign [fvc_scan_centre [$bterm getBBox]] x y
        set x [expr {int(min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth]))}]
        set y [expr {int(min(max($y, [$core yMin]), [$core yMax] - $row_height))}]
        set buffer [odb::dbInst_create $block $buffer_master "${port_name}_buffer_$index"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set port_buffer($port_name,$index) $buffer
    }
}

set stitched 0
set wire_total 0.0
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-8s %7s %10s  %-50s %s" chain clock flops wire_um first last]
foreach index [lsort -integer [array names chain_port]] {
    set order $chain($index)

    # Input port to the first flop
    set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
        [$block findBTerm "scan_in\[$index\]"] connect $in_net
    }
    foreach iterm [$in_net getITerms] {
        utl::error FLW 922 "scan_stitch: scan_in\[$index\] already drives [[$iterm getInst] getName]"
    }
    set buffer $port_buffer(scan_in,$index)
    [$buffer findITerm A] connect $in_net
    set link [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$buffer findITerm Y] connect $link

    # Flop to flop
    set wire 0.0
    lassign [fvc_scan_centre [$buffer getBBox]] last_x last_y
    set position 0
    foreach inst $order {
        [$inst findITerm SI] connect $link
        set qn [$inst findITerm QN]
        set link [$qn getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $block "scan_link_${index}_$position"]
            $qn connect $link
        }
        lassign [fvc_scan_centre [$inst getBBox]] x y
        set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
        lassign [list $x $y] last_x last_y
        incr position
        incr stitched
    }

    # Last flop to the output port, in place of the RTL's tie cell
    set out_bterm [$block findBTerm "scan_out\[$index\]"]
    set out_net [$out_bterm getNet]
    if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
        $out_bterm connect $out_net
    }
    # A tie shared with other pins stays.
    set net $out_net
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[llength [$net getITerms]] > 1} {
            if {$net eq $out_net} {
                utl::error FLW 923 "scan_stitch: scan_out\[$index\] shares its net with other pins"
            }
            break
        }
        set master [[$driver getMaster] getName]
        if {![regexp {^(TIE|BUF)} $master]} {
            utl::error FLW 923 "scan_stitch: scan_out\[$index\] is driven by [$driver getName], not a tie cell"
        }
        set next ""
        if {[string match BUF* $master]} {
            set next [[$driver findITerm A] getNet]
        }
        odb::dbInst_destroy $driver
        if {$net ne $out_net} {
            odb::dbNet_destroy $net
        }
        if {$next eq "" || $next eq "NULL"} {
            break
        }
        set net $next
    }
    set buffer $port_buffer(scan_out,$index)
    [$buffer findITerm A] connect $link
    [$buffer findITerm Y] connect $out_net
    lassign [fvc_scan_centre [$buffer getBBox]] x y
    set wire [expr {($wire + abs($x - $last_x) + abs($y - $last_y)) / $dbu}]
    set wire_total [expr {$wire_total + $wire}]

    set first_name [string map {\\ {}} [[lindex $order 0] getName]]
    set last_name [string map {\\ {}} [[lindex $order end] getName]]
    puts $report [format "%-6d %-8s %7d %10.1f  %-50s %s" $index $chain_port($index) [llength $order] $wire \
        $first_name $last_name]
    utl::info FLW 924 [format "scan_stitch: chain %d on %s, %d flops, %.0f um, %s to %s" $index \
        $chain_port($index) [llength $order] $wire $first_name $last_name]
}
close $report

# CHECK
set open 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        incr open
    }
}
if {$open > 0 || $stitched != $scan_flops} {
    utl::error FLW 925 "scan_stitch: $stitched of $scan_flops scan flops stitched, $open left open"
}
utl::info FLW 926 [format "scan_stitch: %d flops in %d chains, %.0f um of chain wire" \
    $stitched [array size chain_port] $wire_total]

global_connect
