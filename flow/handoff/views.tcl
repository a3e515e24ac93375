source $::env(HANDOFF_FLOW)/libraries.tcl
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

# LIBRARIES OF ONE CORNER
# A second corner in the session would give every view the slow delays.
read_corner_libraries $corner [level_macros $level]
if {$level eq "fvc_top"} {
  need_file $out/fvc_slice_$corner.lib
  read_liberty $out/fvc_slice_$corner.lib
}

# ROUTED DATABASE
need_file $::env(HANDOFF_ODB)
read_db $::env(HANDOFF_ODB)
set design [[ord::get_db_block] getName]
if {$design ne $level} {
  error "handoff: $::env(HANDOFF_ODB) holds $design, not $level"
}

# PARASITICS
# extract_parasitics does not annotate the timer, so the SPEF is read back.
set spef $out/${level}_$corner.spef
extract_spef $spef
read_spef $spef

# CONSTRAINTS
# The functional constraints are read without their driving cells and output
# loads, because write_timing_model counts them into every arc: a BUFx4 delay
# on each input, and the 10 fF load on top of each output table's own load
# (28 ps on the slice's fwd_valid at SS). It leaves out the port delays,
# derates and uncertainty by itself.
need_file $::env(HANDOFF_SDC)
set sdc_file [open $::env(HANDOFF_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
foreach command {set_driving_cell set_load} {
  if {[regsub -all -line "^\\s*$command\\s.*\$" $sdc_text {} sdc_text] == 0} {
    error "handoff: $::env(HANDOFF_SDC) has no $command line to leave out"
  }
}
set view_sdc $out/logs/${level}_${corner}_view.sdc
set sdc_file [open $view_sdc w]
puts -nonewline $sdc_file $sdc_text
close $sdc_file
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# VIEWS
# One view for each input transition in HANDOFF_TRANSITIONS (ps), which
# flow/common/liberty_slew.py then joins into ${level}_$corner.lib, whose
# constraints are tables over the input's transition and whose data inputs
# have the last transition, the inputs' budget, as their max_transition.
set library $out/${level}_$corner.lib
file delete $library
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
if {[llength $clock_ports] == 0 || [llength $data_inputs] == 0} {
  error "handoff: clock ports {$clock_ports}, [llength $data_inputs] data inputs"
}
foreach transition $::env(HANDOFF_TRANSITIONS) {
  set_input_transition $transition $data_inputs
  set part $out/logs/${level}_${corner}_at$transition.lib
  file delete $part
  write_timing_model -library_name ${level}_$corner -cell_name $level $part
  need_file $part
}
if {$corner eq "slow"} {
  file delete $out/$level.lef
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  need_file $out/$level.lef
}
puts "HANDOFF $level $corner [llength $::env(HANDOFF_TRANSITIONS)] views at $::env(HANDOFF_TRANSITIONS) ps of input transition, [file tail $spef] [file size $spef] bytes"
