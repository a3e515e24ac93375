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
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  if {![read_spef -path $slice $::env(SLICE_SPEF)]} {
    refuse "read_spef -path $slice $::env(SLICE_SPEF) failed"
  }
}
if {![read_spef $::env(TOP_SPEF)]} {
  refuse "read_spef $::env(TOP_SPEF) failed"
}

# CONSTRAINTS
# Clocks are propagated only through a built tree. On a placed database they stay ideal.
if {$::env(FLAT_PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)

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
# Nets that cross a slice boundary count as partially annotated, because each level's
# SPEF holds its own part of them.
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

# BY PART
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  set inside [get_cells $slice/*]
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -to $inside -group_path_count 1] 0]
    if {$path eq ""} {
      refuse "no $side path ends in $slice"
    }
    puts [format "FLAT_PART %s %s %.1f" $slice $side [sta::time_sta_ui [$path slack]]]
  }
}
puts "FLAT_WORST max $ends(max)"
puts "FLAT_WORST min $ends(min)"
puts [format "FLAT_SLACK %s %s setup %.1f hold %.1f" $mode $corner $setup $hold]
