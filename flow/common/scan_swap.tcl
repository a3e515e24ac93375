set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
    utl::error FLW 901 "scan_swap: the design has no scan_en port"
}
set scan_en [$scan_en_port getNet]

# FLOPS TO SCAN FLOPS
# SDFH has the extra pins SI and SE, so odb cannot swap the master in place.
# Each flop is rebuilt under its own name with D, CLK and QN on the same nets.
# Both cells store the inverse of their data and drive QN from it, so the
# function is kept. SI stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set old_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $old_name -> drive vt]} {
        continue
    }
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
        utl::error FLW 902 "scan_swap: no scan flop for $old_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
}

# CHECK
set plain 0
set gates 0
set gates_tested 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        incr plain
    }
    if {[string match ICG* $master]} {
        incr gates
        if {[[$inst findITerm SE] getNet] eq $scan_en} {
            incr gates_tested
        }
    }
}
set chains 4
utl::info FLW 903 "scan_swap: $swapped flops now scan flops, $plain other storage cells"
utl::info FLW 904 "scan_swap: $gates clock gates, $gates_tested with SE on scan_en"
utl::info FLW 905 "scan_swap: $chains chains of at most [expr {($swapped + $chains - 1) / $chains}] flops"
if {$plain > 0} {
    utl::error FLW 906 "scan_swap: $plain flops or latches have no scan twin"
}
if {$gates != $gates_tested} {
    utl::error FLW 907 "scan_swap: a clock gate's test enable is not on scan_en"
}
