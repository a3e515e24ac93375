# MACRO CLOCK PINS ON REGISTER LEAVES
# Each macro clock pin taken off in PRE_CTS_TCL gets a buffer of its own,
# a twin of the nearest leaf buffer that drives ungated registers and fed
# from the same net, so the macro is clocked with the registers around it.
# A macro clock pin is 25 fF, too much to add to a leaf as it stands. The
# twin stands halfway between its leaf and the pin. At the pin, in the row
# along the SRAM's edge, one read 3.0 mV of static drop (0.43%), and beside
# a leaf 36 um away the pin's slew reached 81 ps at SS.
set block [ord::get_db_block]
if {[info exists ::fvc_leaf_macro_pins]} {
    set index 0
    foreach item $::fvc_leaf_macro_pins {
        lassign $item inst_name pin_name root_name
        set root [$block findNet $root_name]

        set leaves {}
        set pending [list $root]
        while {[llength $pending] > 0} {
            set net [lindex $pending end]
            set pending [lrange $pending 0 end-1]
            set drives_register 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set master [[$iterm getInst] getMaster]
                if {[string match SDF* [$master getName]]} {
                    set drives_register 1
                } elseif {[string match BUF* [$master getName]]} {
                    # The tree's dummy loads drive nothing.
                    set next [[[$iterm getInst] findITerm Y] getNet]
                    if {$next ne "NULL"} {
                        lappend pending $next
                    }
                }
            }
            if {$drives_register && $net ne $root} {
                lappend leaves [[$net getFirstOutput] getInst]
            }
        }
        if {[llength $leaves] == 0} {
            utl::error FLW 942 "post_cts: $root_name has no buffered register leaf"
        }

        set macro [$block findInst $inst_name]
        set pin_box [[$macro findITerm $pin_name] getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set nearest ""
        foreach leaf $leaves {
            lassign [$leaf getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $leaf
                set best $distance
            }
        }

        set buffer [odb::dbInst_create $block [$nearest getMaster] "macro_clock_buffer_$index"]
        set net [odb::dbNet_create $block "macro_clock_$index"]
        [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        [$macro findITerm $pin_name] connect $net
        lassign [$nearest getLocation] leaf_x leaf_y
        $buffer setLocation [expr {($leaf_x + $pin_x) / 2}] [expr {($leaf_y + $pin_y) / 2}]
        $buffer setPlacementStatus PLACED
        utl::info FLW 943 [format "post_cts: %s/%s beside leaf %s, %.1f um away" $inst_name $pin_name \
            [$nearest getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
        incr index
    }
    global_connect
    detailed_placement
}

# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FVC_SDC)
source $::env(FVC_FLOW)/common/flow_rules.sdc
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
