source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set failures 0

proc check_failed {topic message} {
    global failures shown
    incr failures
    if {[incr shown($topic)] <= 10} {
        puts "FAIL $topic: $message"
    }
}

# CONSTRAINTS
# Every warning while the SDC is read fails the check, above all a name
# that matches nothing.
utl::teeStringBegin
set read_failed [catch {read_sdc $::env(CHECK_SDC)} message]
set sdc_log [utl::teeStringEnd]
if {$read_failed} {
    check_failed sdc "reading stops: $message"
}
foreach line [split $sdc_log "\n"] {
    if {[regexp -nocase {warning|error} $line]} {
        check_failed sdc $line
    }
}

# ENDPOINTS
proc unconstrained_endpoints {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
        -multiple_clock -loops -generated_clocks
    set names {}
    foreach line [split [utl::teeStringEnd] "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![regexp {unconstrained endpoints\.$} $line]} {
            lappend names $line
        }
    }
    return $names
}

estimate_parasitics -placement
set endpoints [unconstrained_endpoints]

# Until the chains are stitched, the scan inputs of the scan flops are open
# and count as unconstrained endpoints. Only those are excused.
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        set open_scan_input([string map {\\ {}} [$inst getName]]/SI) 1
    }
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, as in
# shift mode, so the registers behind it lose their timing in this tool
# alone. An endpoint that is timed once the gates' SE pins are released is
# excused, and the rest fail.
set gate_pins [get_pins -quiet -filter "lib_pin_name == SE" \
    -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *]]
if {[llength $endpoints] > 0 && [llength $gate_pins] > 0} {
    set_case_analysis 0 $gate_pins
    set released [unconstrained_endpoints]
    unset_case_analysis $gate_pins
    foreach name $endpoints {
        if {[lsearch -exact $released $name] < 0} {
            set held_gate_endpoint($name) 1
        }
    }
}

set excused_scan 0
set excused_gate 0
foreach name $endpoints {
    if {[info exists open_scan_input($name)]} {
        incr excused_scan
    } elseif {[info exists held_gate_endpoint($name)]} {
        incr excused_gate
    } else {
        check_failed check_setup $name
    }
}
utl::info FLW 933 "checks: $excused_scan open scan inputs and $excused_gate endpoints behind held clock gates excused"

# SUPPLY PINS
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            check_failed supply "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        check_failed macro "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        check_failed macro "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        check_failed macro "$name is off the manufacturing grid"
    }
    foreach other $macros {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            check_failed macro "$name and $other_name overlap"
        }
    }
    lappend macros [list $name $box]
}
utl::info FLW 930 "checks: [llength $macros] macros"

# Standard cells are only globally placed here. They are dropped from this
# session (nothing is written back), so check_placement and the grid check
# judge the macros and the fixed cells (taps and end caps). Their supply
# pins were checked above.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
        odb::dbInst_destroy $inst
    }
}
if {[catch {check_placement -verbose} message]} {
    check_failed placement $message
}

# GRID
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        check_failed grid "$net: $message"
    }
}

# VERDICT
if {$failures} {
    utl::error FLW 931 "checks: $failures failures on $::env(CHECK_ODB) with [file tail $::env(CHECK_SDC)]"
}
utl::info FLW 932 "checks: $::env(CHECK_ODB) with [file tail $::env(CHECK_SDC)] passes"
