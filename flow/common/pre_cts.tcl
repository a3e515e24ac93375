read_sdc $::env(FVC_SDC)
source $::env(FVC_FLOW)/common/flow_rules.sdc

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own, far from
# the registers' latency. Their clock pins are taken off the clock net here
# and hung on a register leaf in POST_CTS_TCL.
set block [ord::get_db_block]
set ::fvc_leaf_macro_pins {}
if {[info exists ::env(FVC_CTS_LEAF_MACROS)] && $::env(FVC_CTS_LEAF_MACROS) ne ""} {
    set clock_nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                lappend clock_nets [$bterm getNet]
            }
        }
    }
    foreach net $clock_nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set listed 0
            foreach pattern $::env(FVC_CTS_LEAF_MACROS) {
                if {[string match $pattern $master]} {
                    set listed 1
                }
            }
            if {!$listed || ![[$inst getMaster] isBlock]} {
                continue
            }
            lappend ::fvc_leaf_macro_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
            $iterm disconnect
        }
    }
    if {[llength $::fvc_leaf_macro_pins] == 0} {
        utl::error FLW 940 "pre_cts: no clock pin of $::env(FVC_CTS_LEAF_MACROS) on a clock net"
    }
    utl::info FLW 941 "pre_cts: [llength $::fvc_leaf_macro_pins] macro clock pins wait for a register leaf"
}
