set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach library [glob $lib_dir/asap7sc7p5t_{AO,OA,SIMPLE}_{RVT,LVT,SLVT}_SS_nldm_211120.lib.gz \
                     $lib_dir/asap7sc7p5t_INVBUF_{RVT,LVT,SLVT}_SS_nldm_220122.lib.gz \
                     $lib_dir/asap7sc7p5t_SEQ_{RVT,LVT,SLVT}_SS_nldm_220123.lib] {
  read_liberty $library
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(ESTIMATE_ODB)

# WIRES
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

write_verilog $::env(ESTIMATE_NETLIST)
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
