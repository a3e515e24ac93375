# The 15 cell libraries of one corner and the SRAM views of one level. Only
# the 211120 release of the simple cells is read, because the FF corner also
# ships a 250407 release whose cells would replace them.
proc read_corner_libraries {corner macros} {
  set suffix [dict get {slow SS typical TT fast FF} $corner]
  set library_dir $::env(PLATFORM_DIR)/lib/NLDM
  set libraries {}
  foreach vt {RVT LVT SLVT} {
    lappend libraries {*}[glob -nocomplain \
      $library_dir/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_${suffix}_nldm_211120.lib.gz \
      $library_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz \
      $library_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib]
  }
  if {[llength $libraries] != 15} {
    error "handoff: found [llength $libraries] of the 15 cell libraries for $corner in $library_dir"
  }
  foreach library $libraries {
    read_liberty $library
  }
  foreach macro $macros {
    need_file $library_dir/$macro.lib
    read_liberty $library_dir/$macro.lib
  }
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "handoff: $path is missing or empty"
  }
}

proc level_macros {level} {
  if {$level eq "fvc_slice"} {
    return {fakeram_256x64 fakeram_256x128 fakeram7_256x32}
  }
  return {fakeregfile_128x64 fakeram7_128x64}
}

# The platform's via resistances (setRC.tcl, in kilohms) go onto the cut
# layers before extraction, which otherwise counts the cuts as shorts.
proc extract_spef {spef} {
  set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set cuts 0
  foreach line [split [read $rc_file] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohms]} {
      [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohms * 1000.0}]
      incr cuts
    }
  }
  close $rc_file
  if {$cuts == 0} {
    error "handoff: no via resistance found in $::env(PLATFORM_DIR)/setRC.tcl"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  need_file $spef
}

# Worst and total negative setup and hold slack, in ps.
proc mode_slacks {} {
  set found {}
  foreach side {max min} {
    lappend found [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd $side]]] \
      [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  }
  return $found
}
