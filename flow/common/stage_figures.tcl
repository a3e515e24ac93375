if {[info commands ::clock_arrival::measure] eq ""} {
    source /opt/signoff/sdc.tcl
}

# SLACK BY CORNER
foreach corner {slow fast} {
    utl::info FLW 960 [format "figures %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# CLOCK ARRIVALS
# Latency at every register clock pin, from the same measure as the port
# budgets, against the registers that ports reach. The scan enable reaches
# every flop and is held in both modes, so it is left out.
set port_registers {}
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] {get_full_name $port}] scan_en]
foreach path [find_timing_paths -from [get_ports $inputs] -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
}
foreach clock [all_clocks] {
    lassign [::clock_arrival::measure [get_name $clock]] name pins means
    if {[dict size $means] == 0} {
        utl::info FLW 961 "figures $name: ideal clock"
        continue
    }
    dict for {corner mean} $means {
        set low 1.0
        set high -1.0
        set port_off 0.0
        dict for {pin corners} $pins {
            set time [dict get $corners $corner]
            set low [expr {min($low, $time)}]
            set high [expr {max($high, $time)}]
            if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
                set port_off [expr {max($port_off, abs($time - $mean))}]
            }
        }
        utl::info FLW 962 [format "figures %s %s: latency mean %.1f, %.1f to %.1f, skew %.1f, port registers within %.1f ps" \
            $name $corner [expr {$mean * 1e12}] [expr {$low * 1e12}] [expr {$high * 1e12}] \
            [expr {($high - $low) * 1e12}] [expr {$port_off * 1e12}]]
    }
}

# CLOCK SLEW
# The property gives the worst over the loaded corners, so the slow one.
set worst 0.0
set worst_pin ""
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
utl::info FLW 963 [format "figures: register clock slew up to %.1f ps at %s" $worst $worst_pin]

# CELLS
set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
utl::info FLW 964 [format "figures: %d cells, SLVT %.1f%%, utilization %.1f%%" $cells \
    [expr {100.0 * $slvt / $cells}] [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]
