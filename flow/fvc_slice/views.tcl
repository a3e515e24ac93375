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
read_db $::env(VIEW_INPUT)
read_sdc $::env(VIEW_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# VIEWS
write_timing_model -library_name fvc_slice_$corner -cell_name fvc_slice $::env(VIEW_OUTPUT)/fvc_slice_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUTPUT)/fvc_slice.lef
}
