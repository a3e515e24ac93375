source $::env(HANDOFF_FLOW)/libraries.tcl
source $::env(HANDOFF_FLOW)/port_figures.tcl
set out $::env(HANDOFF_DIR)
set work $out/check
set corner $::env(HANDOFF_CORNER)
# The figures of one corner and input transition go to files of their own.
set label $corner[expr {$::env(HANDOFF_CHECK_TRANSITION) == 0 ? "" : "_at$::env(HANDOFF_CHECK_TRANSITION)"}]

# FLAT NETLIST AT ONE CORNER
# The slice netlist is read first, so that the top's four instances link to
# it. No slice Liberty is read.
read_corner_libraries $corner {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeram7_128x64}
foreach file [list $out/fvc_slice.v $out/fvc_top.v $out/fvc_slice_$corner.spef $out/fvc_top_$corner.spef \
    $work/liberty_figures_$label.txt] {
  need_file $file
}
read_verilog $out/fvc_slice.v
read_verilog $out/fvc_top.v
link_design fvc_top
set slices [get_cells {u_slice0 u_slice1 u_slice2 u_slice3}]
if {[llength $slices] != 4 || [get_property [lindex $slices 0] ref_name] ne "fvc_slice"
    || [llength [get_cells u_slice0/*]] == 0} {
  error "handoff: the top does not hold the four slice netlists"
}

# PARASITICS
# One SPEF of the flat design, whose nets across the slice edges are joined
# (scripts/spef_join, as in scripts/flat_timing): read per level, the timer
# kept one part of each such net and left the other out.
set flat_spef $work/flat_$corner.spef
if {[catch {exec python3 $::env(HANDOFF_ROOT)/scripts/spef_join $out/fvc_top_$corner.spef \
        $out/fvc_slice_$corner.spef $flat_spef} joined]} {
  error "handoff: spef_join stopped: $joined"
}
puts $joined
if {![read_spef $flat_spef]} {
  error "handoff: read_spef of $flat_spef failed"
}

# Drivers without parasitics are allowed only where nothing loads them: the
# tree's dummy loads and the unread htrans[0].
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "handoff: report_parasitic_annotation gave no count"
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
if {[llength $loaded]} {
  error "handoff: [llength $loaded] loaded drivers have no parasitics, such as [lrange $loaded 0 4]"
}
read_sdc $::env(HANDOFF_FLOW)/check.sdc

# FIGURES
set view {}
set file [open $work/liberty_figures_$label.txt]
foreach line [split [string trim [read $file]] "\n"] {
  dict set view [lindex $line 0] [lrange $line 1 end]
}
close $file
set flat {}
foreach figure [port_figures] {
  dict set flat [lindex $figure 0] [lrange $figure 1 end]
}
if {[lsort [dict keys $view]] ne [lsort [dict keys $flat]]} {
  error "handoff: the Liberty view and the flat netlist give figures for different ports"
}

# COMPARISON
# Positive differences mean that the view is later (outputs) or asks for
# more setup or hold (inputs) than the flat netlist.
proc interface {port} {
  foreach prefix {lkp_ fwd_ insp_ inst_ nbr_in_ nbr_out_} {
    if {[string match $prefix* $port]} {
      return [string trimright $prefix _]
    }
  }
  return ahb
}
set groups {}
set file [open $work/liberty_check_$label.txt w]
dict for {port figures} $flat {
  lassign $figures direction clock flat_late flat_early
  lassign [dict get $view $port] - - view_late view_early
  if {"none" in [list $view_late $view_early $flat_late $flat_early]} {
    set line "$port $direction $clock view $view_late $view_early flat $flat_late $flat_early"
    puts $file $line
    puts "UNTIMED $line"
    continue
  }
  set late [expr {$view_late - $flat_late}]
  set early [expr {$view_early - $flat_early}]
  set line [format "%s %s %s view %.1f %.1f flat %.1f %.1f difference %.1f %.1f" $port $direction $clock \
    $view_late $view_early $flat_late $flat_early $late $early]
  puts $file $line
  if {$port in {lkp_valid lkp_key[0] lkp_key[319] lkp_ready fwd_ready fwd_valid fwd_verdict[31] insp_ready
      insp_valid insp_context[63] inst_valid inst_signature[63] inst_ready hsel haddr[0] hwdata[31] hreadyout
      hrdata[0] nbr_in_data[0] nbr_in_data[511] nbr_out_data[0] nbr_out_side[63]}} {
    puts "PORT $line"
  }
  set key [list [interface $port] $direction]
  foreach side {late early} {
    set value [set $side]
    if {![dict exists $groups $key $side] || abs($value) > abs([lindex [dict get $groups $key $side] 0])} {
      dict set groups $key $side [list $value $port]
    }
  }
  dict incr groups_count $key
}
close $file
dict for {key sides} $groups {
  puts [format "GROUP %s %s ports %d largest late difference %.1f at %s, early %.1f at %s" {*}$key \
    [dict get $groups_count $key] {*}[dict get $sides late] {*}[dict get $sides early]]
}
puts "HANDOFF flat and Liberty figures of [dict size $flat] ports at $corner in $work/liberty_check_$label.txt, $unannotated unloaded drivers without parasitics"
