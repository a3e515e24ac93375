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
# Until the chains are stitched, the scan inputs of the scan flops are open
# and count as unconstrained endpoints. Only those are excused.
estimate_parasitics -placement
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        set open_scan_input([string map {\\ {}} [$inst getName]]/SI) 1
    }
}
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -multiple_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
set excused 0
foreach line [split $setup_log "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {unconstrained endpoints\.$} $line]} {
        continue
    }
    if {[info exists open_scan_input($line)]} {
        incr excused
    } else {
        check_failed check_setup $line
    }
}
utl::info FLW 933 "checks: $excused open scan inputs excused"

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
