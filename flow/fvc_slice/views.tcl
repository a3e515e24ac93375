# LIBRARIES OF ONE CORNER
# With several corners loaded, every view would get the slow
# clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set suffix [dict get {slow SS typical TT fast FF} $corner]
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach library [lsort [glob $library_dir/asap7sc7p5t_*VT_${suffix}_nldm_*.lib*]] {
    if {[string match *FAKE* $library]} {
        continue
    }
    read_liberty $library
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
    read_liberty $library_dir/$macro.lib
}

# ROUTED SLICE
# extract_parasitics alone leaves the timer without the slice's wires, so
# the parasitics go through a SPEF and are read back. Without them the slow
# view read 75 ps less from clk to fwd_valid than the slice's own extracted
# netlist timed flat in the top. The cuts take the platform's via resistances
# (setRC.tcl) before extraction.
read_db $::env(VIEW_INPUT)
read_sdc $::env(VIEW_SDC)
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
    error "views: no via resistance found in $::env(PLATFORM_DIR)/setRC.tcl"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(VIEW_OUTPUT)/fvc_slice_$corner.spef
write_spef $spef
read_spef $spef
utl::info FLW 950 "views: $cuts cut resistances from setRC.tcl, parasitics read from $spef"
report_checks -unconstrained -to [get_ports fwd_valid] -format full

# VIEWS
# One view for each input transition in VIEW_TRANSITIONS (ps), the last of them
# the inputs' transition budget. write_timing_model gives each setup and hold
# arc one value at the SDC's input transition, so flow/common/liberty_slew.py
# joins these views into one whose constraints are tables over the input's
# transition, with the budget as each input's max_transition (run slice-13).
set data_inputs [lsearch -all -inline -not -exact [get_ports -filter "direction == input"] [get_ports clk]]
foreach transition $::env(VIEW_TRANSITIONS) {
    set_input_transition $transition $data_inputs
    write_timing_model -library_name fvc_slice_$corner -cell_name fvc_slice \
        $::env(VIEW_OUTPUT)/fvc_slice_${corner}_at$transition.lib
}
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUTPUT)/fvc_slice.lef
}
