# PLACED TIMING BY MODE AND CORNER
# One session a mode, with both corners loaded: setup is read at the slow
# corner and hold at the fast one, on placement's estimated wires.
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
  foreach library [lsort [glob $library_dir/asap7sc7p5t_*VT_${suffix}_nldm_*.lib*]] {
    if {[string match *FAKE* $library]} continue
    read_liberty -corner $corner $library
  }
  foreach macro {fakeregfile_128x64 fakeram7_128x64} {
    read_liberty -corner $corner $library_dir/$macro.lib
  }
  read_liberty -corner $corner $::env(SLICE_VIEWS)/fvc_slice_$corner.lib
}
read_db $::env(TOP_ODB)
source $::env(FVC_FLOW)/common/wire_rc.tcl
set tree_built [expr {[info exists ::env(TOP_STAGE)] && $::env(TOP_STAGE) ne "placed"}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

set mode [file rootname [file tail $::env(TOP_SDC)]]
puts "TIMING $mode setup_wns_ps [format %.1f [worst_slack -max -corner slow]]"
puts "TIMING $mode setup_tns_ps [format %.1f [total_negative_slack -max -corner slow]]"
puts "TIMING $mode hold_wns_ps [format %.1f [worst_slack -min -corner fast]]"
puts "TIMING $mode hold_tns_ps [format %.1f [total_negative_slack -min -corner fast]]"
report_checks -path_delay max -corner slow -group_path_count 12 -format end

# Failing endpoints by the unit that holds them
set units {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -slack_max 0] {
  set pin [get_full_name [get_property $path endpoint]]
  if {[string first . $pin] < 0} {
    regsub {\[.*} $pin {} unit
  } else {
    set unit [lindex [split $pin .] 0]
  }
  dict incr units $unit
}
puts "TIMING $mode failing_endpoints $units"

report_checks -path_delay max -corner slow -group_path_count 4 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 4 -digits 1

# R8: the lookup handshake must not depend on the key offered
if {$mode eq "fvc_top_func"} {
  set key_paths [find_timing_paths -from [get_ports lkp_key*] -to [get_ports lkp_ready] -path_delay max]
  puts "TIMING $mode lkp_key_to_lkp_ready_paths [llength $key_paths]"
  report_checks -from [get_ports lkp_key*] -to [get_ports lkp_ready] -unconstrained
}

# CLOCK ARRIVALS
# Registers on port paths must lie within 30 ps of the clock's mean arrival
# at every corner. The slices' registers count their clock pin's arrival
# plus the insertion delay of the slice view.
if {$tree_built} {
  set port_pins {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      dict set port_pins [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      dict set port_pins [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    foreach corner {slow fast} {
      set all {}
      set ports {}
      dict for {pin corners} $pins {
        if {![dict exists $corners $corner]} continue
        set time [expr {[dict get $corners $corner] * 1e12}]
        lappend all $time
        if {[dict exists $port_pins [get_full_name [$pin instance]]]} {
          lappend ports $time
        }
      }
      if {![llength $all]} continue
      set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
      set spread 0.0
      foreach time $ports {
        set spread [expr {max($spread, abs($time - $mean))}]
      }
      puts [format "CLOCK %s %s %s registers %d latency min %.1f mean %.1f max %.1f ps, %d port registers within %.1f ps of the mean" \
        $mode $clock $corner [llength $all] [tcl::mathfunc::min {*}$all] $mean [tcl::mathfunc::max {*}$all] \
        [llength $ports] $spread]
    }
  }
  foreach pin [get_pins -quiet u_slice*/clk] {
    dict for {corner time} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk] {
      puts [format "CLOCK %s %s %s pin arrival %.1f ps" $mode $corner [get_full_name $pin] [expr {$time * 1e12}]]
    }
  }
}
