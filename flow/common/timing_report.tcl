source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# SLACK BY CORNER
foreach corner {slow fast} {
    puts [format "slack %s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" \
        [file tail $::env(CHECK_SDC)] $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# WORST PATHS
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1 -digits 1

# CELLS
set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "cells %d, SLVT %d (%.1f%%), utilization %.1f%%" $cells $slvt [expr {100.0 * $slvt / $cells}] \
    [expr {100.0 * $area / $core_area}]]
