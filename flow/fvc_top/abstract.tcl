# SLICE VIEWS FROM THE PLACED DATABASE
# One session writes one corner. With several corners loaded, every view would
# get the slow clock-to-output and hide hold misses at the top. The ports get
# no driving cell here, because write_timing_model would count it into every arc.
set corner $::env(VIEW_CORNER)
set suffix [dict get {slow SS typical TT fast FF} $corner]
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach library [lsort [glob $library_dir/asap7sc7p5t_*VT_${suffix}_nldm_*.lib*]] {
  if {[string match *FAKE* $library]} continue
  read_liberty $library
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_liberty $library_dir/$macro.lib
}
read_db $::env(SLICE_PLACED)

create_clock -name clk -period 833.3 [get_ports clk]
source $::env(FVC_FLOW)/common/wire_rc.tcl
estimate_parasitics -placement

file mkdir $::env(SLICE_VIEWS)
write_timing_model -library_name fvc_slice_$corner -cell_name fvc_slice $::env(SLICE_VIEWS)/fvc_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(SLICE_VIEWS)/fvc_slice.lef
}
