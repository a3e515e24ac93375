set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc refuse {message} {
  puts "FLAT_ERROR $message"
  exit 1
}

# LIBERTY
set libraries 0
foreach vt {RVT LVT SLVT} {
  foreach library [glob -nocomplain $lib_dir/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_${corner}_nldm_211120.lib.gz \
                       $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                       $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $library
    incr libraries
  }
}
if {$libraries != 15} {
  refuse "found $libraries of the 15 cell libraries for $corner in $lib_dir"
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# NETLISTS
# The slice netlist is read first, so that the top's instances of fvc_slice link to
# its cells and not to a Liberty view.
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design fvc_top
set slices [get_cells {u_slice0 u_slice1 u_slice2 u_slice3}]
if {[llength $slices] != 4 || [get_property [lindex $slices 0] ref_name] ne "fvc_slice"} {
  refuse "the top does not hold the four fvc_slice instances"
}
if {[llength [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_*"]] == 0} {
  refuse "no standard cell linked"
}

# PARASITICS
# One SPEF of the flat design from scripts/spef_join, in which each net that crosses
# a slice edge is one D_NET of the top's part and the slice's part. Read per level
# (read_spef -path for each slice, then the top), the timer kept one part of such a
# net and left the other out.
if {![read_spef $::env(FLAT_SPEF)]} {
  refuse "read_spef $::env(FLAT_SPEF) failed"
}

# CLOCK ARRIVAL
# Early and late arrival of the rising clock edge at a register clock pin, in ps.
proc edge_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || $path eq ""} {
      return {}
    }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  return $times
}

proc is_macro {instance} {
  string match fake* [get_property $instance ref_name]
}

proc level_of {name} {
  if {[regexp {^(u_slice[0-3])/} $name -> slice]} {
    return $slice
  }
  return top
}

# CONSTRAINTS
# Clocks are propagated only through a built tree. On a placed database they stay ideal.
if {$::env(FLAT_PROPAGATED)} {
  set ::clock_tree_built 1
}

# The top's sign-off counts its port budgets from the mean arrival at the top's own
# registers, with the slices as macros. Flat, the SDC's at_mean_arrival would also
# average the 28,100 slice registers and move the reference 21 to 34 ps earlier, so
# the SDC is read with that call replaced by top_mean_arrival, which leaves out the
# slices' registers and every SRAM as the sign-off does.
proc top_mean_arrival {clock} {
  set name [get_name [get_clocks $clock]]
  if {!$::env(FLAT_PROPAGATED)} {
    return [list -clock $name]
  }
  set_propagated_clock [all_clocks]
  set own {}
  set whole {}
  foreach pin [all_registers -clock_pins] {
    if {[is_macro [$pin instance]] || $name ni [lmap each [get_property $pin clocks] {get_name $each}]} continue
    set times [edge_arrival $pin]
    if {$times eq ""} continue
    set middle [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
    lappend whole $middle
    if {![string match u_slice* [get_full_name $pin]]} {
      lappend own [list [get_full_name $pin] $middle $times]
    }
  }
  if {![llength $own]} {
    refuse "no register of the top is clocked by $name"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $own {lindex $entry 1}]] / [llength $own]}]
  set ranked [lsort -real -index 0 [lmap entry [lsort -index 0 $own] {
    list [expr {abs([lindex $entry 1] - $mean)}] {*}$entry
  }]]
  lassign [lindex $ranked 0] _ reference middle times
  set ::reference($name) $times
  puts [format "FLAT_REFERENCE %s %s mean %.1f of %d top registers, %.1f of all %d; reference at %.1f early %.1f late" \
    $name $reference $mean [llength $own] [expr {[tcl::mathop::+ {*}$whole] / [llength $whole]}] [llength $whole] {*}$times]
  return [list -clock $name -reference_pin [get_pins $reference]]
}

set sdc_file [open $::env(FLAT_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
set calls [regsub -all {\[at_mean_arrival } $sdc_text {[top_mean_arrival } sdc_text]
if {$calls == 0} {
  refuse "$::env(FLAT_SDC) has no at_mean_arrival call to replace"
}
set flat_sdc $::env(FLAT_WORK)/flat_$::env(FLAT_MODE)_$corner.sdc
set sdc_file [open $flat_sdc w]
puts -nonewline $sdc_file $sdc_text
close $sdc_file
read_sdc $flat_sdc
if {$::env(FLAT_PROPAGATED) && [array size ::reference] != $calls} {
  refuse "$calls at_mean_arrival calls in $::env(FLAT_SDC), [array size ::reference] references set"
}

# The top's SDC names only its own SRAMs, so the slice SRAMs' typical views get the
# 10% derate here, as in the slice's own SDC.
set slice_srams [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $slice_srams
set_timing_derate -late 1.10 -cell_delay $slice_srams
if {$::env(FLAT_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# ANNOTATION
# Unloaded inputs (scan ports before stitching) have no parasitics and are not counted.
# With the parts joined, no net should count as partially annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  refuse "report_parasitic_annotation gave no counts"
}
set loaded {}
set listing [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found} $annotation] 1]
foreach name [split [string trim $listing] "\n"] {
  set name [string trim $name]
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend loaded $name
  }
}
puts [format "FLAT_ANNOTATION unannotated %d loaded %d partial %d %s" $unannotated [llength $loaded] $partial \
  [lrange $loaded 0 4]]

# SLACK
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
foreach side {max min} {
  set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    refuse "no $side path was found"
  }
  set ends($side) "[get_full_name [[[$worst path] start_path] pin]] to [get_full_name [$worst pin]]"
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_tns

# ELECTRICAL
# A slice's input pin lies between the two sign-offs: the slice's own drives it from
# a BUFx4, and the top's reads the slice's view, whose inputs had no transition limit
# before run top-18. On release 1.2's layout, 154 pins inside the slices, each the
# first cell after an input, were over the library's 320 ps at SS, up to 1,030 ps.
# Flat, every pin is held to its library's slew and capacitance limits.
foreach {check name} {max_slew slew max_capacitance capacitance} {
  sta::redirect_string_begin
  report_check_types -$check
  set worst [sta::redirect_string_end]
  sta::redirect_string_begin
  report_check_types -$check -violators
  set violators [sta::redirect_string_end]
  set pin ""
  foreach line [split $worst "\n"] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit value slack]} break
  }
  if {$pin eq ""} {
    refuse "report_check_types -$check gave no worst pin"
  }
  set count [llength [lsearch -all [split $violators "\n"] *(VIOLATED)*]]
  foreach line [lrange [lsearch -all -inline [split $violators "\n"] *(VIOLATED)*] 0 9] {
    puts "FLAT_ELECTRICAL_OVER $name [string trim $line]"
  }
  puts [format "FLAT_ELECTRICAL %s over %d worst %s %s limit %s" $name $count $pin $value $limit]
}

# BY PART
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  set inside [get_cells $slice/*]
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -to $inside -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      refuse "no $side path ends in $slice"
    }
    puts [format "FLAT_PART %s %s %.1f" $slice $side [sta::time_sta_ui [$path slack]]]
  }
}
set top_ends [concat [get_cells -filter "ref_name != fvc_slice" *] [all_outputs]]
foreach side {max min} {
  set path [lindex [find_timing_paths -path_delay $side -to $top_ends -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    refuse "no $side path ends at the top's own registers or outputs"
  }
  puts [format "FLAT_PART top %s %.1f %s" $side [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}
puts "FLAT_WORST max $ends(max)"
puts "FLAT_WORST min $ends(min)"
puts [format "FLAT_TNS setup %.1f hold %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts [format "FLAT_SLACK %s %s setup %.1f hold %.1f" $mode $corner $setup $hold]

# SCAN ENABLE
# scan_en is held low in the functional mode. In shift it is free and its tree to
# every scan-enable and clock-gate test pin is timed from the port.
set scan_enable [get_ports scan_en]
set scan_pins [get_fanout -from $scan_enable -endpoints_only -flat]
if {$::env(FLAT_MODE) eq "shift"} {
  if {[llength $scan_pins] == 0} {
    refuse "scan_en reaches no pin in shift; is it held by case analysis?"
  }
  set port_vertex [lindex [[sta::get_port_pin $scan_enable] vertices] 0]
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path $port_vertex $side]
    if {$path eq "NULL" || $path eq ""} {
      refuse "scan_en has no $side arrival in shift"
    }
    set port_arrival($side) [sta::time_sta_ui [$path arrival]]
  }
  set counts {}
  set arrivals {}
  foreach end $scan_pins {
    set level [level_of [get_full_name $end]]
    dict incr counts $level
    set vertex [lindex [$end vertices] 0]
    foreach side {min max} {
      set path [sta::vertex_worst_arrival_path $vertex $side]
      if {$path ne "NULL" && $path ne ""} {
        dict lappend arrivals [list $level $side] [expr {[sta::time_sta_ui [$path arrival]] - $port_arrival($side)}]
      }
    }
  }
  dict for {level count} $counts {
    if {![dict exists $arrivals [list $level min]] || ![dict exists $arrivals [list $level max]]} {
      refuse "scan_en has no arrival at the pins of $level"
    }
    puts [format "FLAT_SCAN_EN %s pins %d tree %.1f to %.1f" $level $count \
      [tcl::mathfunc::min {*}[dict get $arrivals [list $level min]]] [tcl::mathfunc::max {*}[dict get $arrivals [list $level max]]]]
  }
  foreach clock [all_clocks] {
    set line "FLAT_SCAN_EN to [get_name $clock]"
    foreach side {max min} {
      set path [lindex [find_timing_paths -from $scan_enable -to $clock -path_delay $side -group_path_count 1] 0]
      if {$path eq ""} {
        append line [format " %s none" [dict get {max setup min hold} $side]]
      } else {
        append line [format " %s %.1f at %s" [dict get {max setup min hold} $side] [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
      }
    }
    puts $line
  }
} elseif {[llength $scan_pins] > 0} {
  refuse "scan_en reaches [llength $scan_pins] pins in the functional mode, where it is held low"
}

# Ideal clocks arrive at no register, so the placed stage has no clock tree to report.
if {!$::env(FLAT_PROPAGATED)} {
  puts "FLAT_REPORT ideal clocks"
  exit
}

# CLOCK TREE ACROSS THE HIERARCHY
# Every register's clock arrival, by level. A slice's own figures are also given
# from its clk pin, whose arrival is taken at the top's buffer that drives it.
set registers {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set instance [$pin instance]
  if {[is_macro $instance]} continue
  set clocks [get_property $pin clocks]
  set times [edge_arrival $pin]
  if {[llength $clocks] != 1 || $times eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict set registers [get_full_name $instance] [list [get_name [lindex $clocks 0]] {*}$times]
}
if {[llength $unclocked]} {
  refuse "[llength $unclocked] registers have no clock arrival or more than one clock, such as [lrange $unclocked 0 2]"
}

foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $slice/clk]] -filter "direction == output"]
  if {[llength $driver] != 1 || [set times [edge_arrival $driver]] eq ""} {
    refuse "no clock arrival at the driver of $slice/clk"
  }
  set slice_pin($slice) $times
}

set groups {}
dict for {name record} $registers {
  lassign $record clock early late
  foreach level [list [level_of $name] all] {
    dict lappend groups [list $clock $level] $early $late
  }
}
dict for {key times} $groups {
  lassign $key clock level
  set early [lmap {first second} $times {set first}]
  set late [lmap {first second} $times {set second}]
  set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / [llength $times]}]
  set line [format "FLAT_INSERTION %s %s registers %d early %.1f late %.1f mean %.1f skew %.1f" $clock $level \
    [llength $early] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $mean \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]]
  if {[info exists slice_pin($level)]} {
    lassign $slice_pin($level) pin_early pin_late
    set pin_mean [expr {($pin_early + $pin_late) / 2.0}]
    append line [format " pin %.1f inside %.1f to %.1f mean %.1f" $pin_mean [expr {[tcl::mathfunc::min {*}$early] - $pin_early}] \
      [expr {[tcl::mathfunc::max {*}$late] - $pin_late}] [expr {$mean - $pin_mean}]]
    set slice_mean($level) [list [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
  }
  puts $line
}

# SLICE BOUNDARY
# For each slice port, the registers on both sides: the top's (or another slice's)
# registers that launch into an input or capture from an output, and the slice's own.
# Every register on one side has a path to every register on the other, so the skew
# range is taken over all those pairs. Arrivals are given from the slice's clk pin.
# The hold budget is what the slice's own SDC must assume against its mean arrival:
# for an output, the latest capture on the other side plus its hold time, for an
# input, the earliest launch, both without the top's wire and gate delays.
proc port_group {port} {
  foreach group {fwd_credit miss_credit bist_fail scan_en rst_n} {
    if {$port eq $group} {
      return $group
    }
  }
  regexp {^([a-z]+)_} $port -> prefix
  return ${prefix}_*
}

proc clock_point {pin} {
  set name [get_full_name $pin]
  if {[get_ports -quiet $name] ne ""} {
    if {![info exists ::reference(clk)]} {
      return {}
    }
    return [list clk {*}$::reference(clk)]
  }
  set instance [get_full_name [$pin instance]]
  if {[dict exists $::registers $instance]} {
    return [dict get $::registers $instance]
  }
  foreach other [get_pins -of_objects [$pin instance] -filter "direction == input"] {
    if {[sta::is_clock $other] && [set times [edge_arrival $other]] ne ""} {
      return [list [get_name [lindex [get_property $other clocks] 0]] {*}$times]
    }
  }
  return {}
}

proc worst_through {pins side} {
  set path [lindex [find_timing_paths -through $pins -path_delay $side -group_path_count 1] 0]
  if {$path eq ""} {
    return {}
  }
  return [list [sta::time_sta_ui [$path slack]] [sta::time_sta_ui [$path margin]]]
}

foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  set boundary_lines 0
  lassign $slice_pin($slice) pin_early pin_late
  lassign $slice_mean($slice) mean_early mean_late
  set crossings {}
  foreach pin [get_pins $slice/*] {
    set port [regsub {\[\d+\]$} [get_name $pin] {}]
    if {$port eq "clk"} continue
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      set other [get_fanout -from $pin -endpoints_only -flat]
      set own [get_fanin -to $pin -startpoints_only -flat]
    } else {
      set other [get_fanin -to $pin -startpoints_only -flat]
      set own [get_fanout -from $pin -endpoints_only -flat]
    }
    dict lappend crossings [list [port_group $port] $direction] [list $pin $other $own]
  }
  dict for {key ports} $crossings {
    lassign $key group direction
    set pins {}
    set other_times {}
    set own_times {}
    foreach entry $ports {
      lassign $entry pin other own
      foreach point $other {
        set record [clock_point $point]
        if {[lindex $record 0] eq "clk"} {
          lappend other_times [lrange $record 1 2]
        }
      }
      foreach point $own {
        set record [clock_point $point]
        if {[lindex $record 0] eq "clk"} {
          lappend own_times [lrange $record 1 2]
        }
      }
      lappend pins $pin
    }
    if {![llength $other_times] || ![llength $own_times]} {
      puts [format "FLAT_BOUNDARY %s %s %s ports %d untimed" $slice $group $direction [llength $pins]]
      incr boundary_lines
      continue
    }
    set other_early [lmap time $other_times {lindex $time 0}]
    set other_late [lmap time $other_times {lindex $time 1}]
    set own_early [lmap time $own_times {lindex $time 0}]
    set own_late [lmap time $own_times {lindex $time 1}]
    set other_middle [lmap time $other_times {expr {([lindex $time 0] + [lindex $time 1]) / 2.0}}]
    set own_middle [lmap time $own_times {expr {([lindex $time 0] + [lindex $time 1]) / 2.0}}]
    set pin_middle [expr {($pin_early + $pin_late) / 2.0}]
    if {$direction eq "output"} {
      set launch $own_middle
      set capture $other_middle
    } else {
      set launch $other_middle
      set capture $own_middle
    }
    set skew_low [expr {[tcl::mathfunc::min {*}$capture] - [tcl::mathfunc::max {*}$launch]}]
    set skew_high [expr {[tcl::mathfunc::max {*}$capture] - [tcl::mathfunc::min {*}$launch]}]
    set hold [worst_through $pins min]
    set setup [worst_through $pins max]
    if {$direction eq "output"} {
      set hold_time [expr {$hold eq "" ? 0.0 : [lindex $hold 1]}]
      set budget [expr {($mean_late - $pin_late) - ([tcl::mathfunc::max {*}$other_late] - $pin_early) - $hold_time}]
    } else {
      set budget [expr {([tcl::mathfunc::min {*}$other_early] - $pin_late) - ($mean_early - $pin_early)}]
    }
    puts [format "FLAT_BOUNDARY %s %s %s ports %d other %d %.1f %.1f own %d %.1f %.1f mean %.1f skew %.1f %.1f hold %s setup %s budget %.1f" \
      $slice $group $direction [llength $pins] \
      [llength $other_times] [expr {[tcl::mathfunc::min {*}$other_middle] - $pin_middle}] [expr {[tcl::mathfunc::max {*}$other_middle] - $pin_middle}] \
      [llength $own_times] [expr {[tcl::mathfunc::min {*}$own_middle] - $pin_middle}] [expr {[tcl::mathfunc::max {*}$own_middle] - $pin_middle}] \
      [expr {($mean_early + $mean_late) / 2.0 - $pin_middle}] $skew_low $skew_high \
      [expr {$hold eq "" ? "none" : [format %.1f [lindex $hold 0]]}] [expr {$setup eq "" ? "none" : [format %.1f [lindex $setup 0]]}] $budget]
    incr boundary_lines
  }
  if {$boundary_lines == 0} {
    refuse "no port of $slice was found"
  }
}

puts "FLAT_REPORT done"
