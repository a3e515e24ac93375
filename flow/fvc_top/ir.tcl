# STATIC DROP AT THE BUMPS
# The flow's own analysis of the grid, at the typical corner like signoff's,
# fed only at the bump pins that bumps.tcl left on the M9 straps.
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach library [lsort [glob $library_dir/asap7sc7p5t_*VT_TT_nldm_*.lib*]] {
  if {[string match *FAKE* $library]} continue
  read_liberty $library
}
foreach macro {fakeregfile_128x64 fakeram7_128x64} {
  read_liberty $library_dir/$macro.lib
}
read_liberty $::env(SLICE_VIEWS)/fvc_slice_typical.lib
read_db $::env(TOP_ODB)
read_sdc $::env(TOP_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the analysis
# (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# On the floorplan the standard cells are not placed yet (the tie cells sit at
# the core's corner), so only the macros and the fixed taps stay in this session.
if {$::env(TOP_IR_STAGE) eq "floorplan"} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
      odb::dbInst_destroy $inst
    }
  }
}

# LOADS
# A slice's own power comes from its routed run once it exists. Until then
# every slice counts the estimate in SLICE_POWER_MW, and the top's placed
# cells draw what STA gives them at the default activity.
# The fakeram macros are left out. With one of them present this analysis
# reports up to 450 mV of drop even when every instance draws nothing, so
# their 4.5 mW is judged only by signoff's own drop check.
set slice_mw $::env(SLICE_POWER_MW)
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fake* $master]} {
    odb::dbInst_destroy $inst
  } elseif {$master eq "fvc_slice"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_mw * 1e-3}]
  }
}

set_pdnsim_net_voltage -net VDD -voltage 0.70
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $::env(IR_DIR)/$net.voltage.csv -error_file $::env(IR_DIR)/$net.error.txt
}
