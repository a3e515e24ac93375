# Figures of every constrained interface port, in ps from the clock's edge at
# its pin: the setup and hold that an input needs there, and the latest and
# earliest arrival at an output. With port delays of zero, each follows from
# the slack of the port's worst path. A port without a path (an unread
# input) gets none.
proc port_figures {} {
  set found {}
  foreach port [get_ports {lkp_* fwd_* insp_* inst_* h* nbr_in_* nbr_out_*}] {
    set name [get_full_name $port]
    if {$name in {hclk hresetn}} continue
    set clock [expr {[string match h* $name] ? "hclk" : "clk"}]
    set period [get_property [get_clocks $clock] period]
    set direction [get_property $port direction]
    set where [expr {$direction eq "input" ? "-from" : "-to"}]
    set late none
    set early none
    set path [lindex [find_timing_paths $where $port -path_delay max -group_path_count 1] 0]
    if {$path ne "" && ![$path is_unconstrained]} {
      set late [expr {$period - [sta::time_sta_ui [$path slack]]}]
    }
    set path [lindex [find_timing_paths $where $port -path_delay min -group_path_count 1] 0]
    if {$path ne "" && ![$path is_unconstrained]} {
      set slack [sta::time_sta_ui [$path slack]]
      set early [expr {$direction eq "input" ? -$slack : $slack}]
    }
    lappend found [list $name $direction $clock $late $early]
  }
  if {[llength $found] == 0} {
    error "no interface port found"
  }
  return $found
}
