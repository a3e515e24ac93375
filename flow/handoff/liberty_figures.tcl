source $::env(HANDOFF_FLOW)/libraries.tcl
source $::env(HANDOFF_FLOW)/port_figures.tcl
set out $::env(HANDOFF_DIR)
set work $out/check
set corner $::env(HANDOFF_CORNER)
# The figures of one corner and input transition go to files of their own.
set label $corner[expr {$::env(HANDOFF_CHECK_TRANSITION) == 0 ? "" : "_at$::env(HANDOFF_CHECK_TRANSITION)"}]

# TOP VIEW
# The view alone, placed in a wrapper whose ports carry the same names.
need_file $out/fvc_top_$corner.lib
read_liberty $out/fvc_top_$corner.lib
need_file $out/fvc_top.v
set netlist [open $out/fvc_top.v]
set declarations {}
set names {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*endmodule} $line]} break
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?([A-Za-z_]\w*)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend names $name
  }
}
close $netlist
if {[llength $names] == 0} {
  error "handoff: no port declared in $out/fvc_top.v"
}
set wrapper $work/fvc_top_wrapper.v
set file [open $wrapper w]
puts $file "module fvc_top_wrapper ([join $names {, }]);"
puts $file [join $declarations "\n"]
puts $file "  fvc_top u_top ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design fvc_top_wrapper
read_sdc $::env(HANDOFF_FLOW)/check.sdc

# FIGURES
set figures [port_figures]
set file [open $work/liberty_figures_$label.txt w]
puts $file [join $figures "\n"]
close $file
puts "HANDOFF Liberty figures of [llength $figures] ports at $corner in $work/liberty_figures_$label.txt"
