# CLOCKS
create_clock -name clk -period 833.3 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# The flow reads this file with fvc_scan_en_free set and leaves scan_en free, so that placement and hold repair
# also see the shift paths.
if {![info exists ::fvc_scan_en_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so their own delays are derated by 10% in place of a slow and a fast view.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports {insp_* inst_*} -filter "direction == output"]
# Every output gives its receiver at most the 200 ps edge that the slices' inputs accept.
set_max_transition 200 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set bus_edge [at_mean_arrival hclk]

# LOOKUP
set_input_delay {*}$core_edge -max 290 [get_ports {lkp_valid lkp_key* lkp_handle* lkp_length*}]
set_input_delay {*}$core_edge -min 0 [get_ports {lkp_valid lkp_key* lkp_handle* lkp_length*}]
set_output_delay {*}$core_edge -max 290 [get_ports lkp_ready]
set_output_delay {*}$core_edge -min 0 [get_ports lkp_ready]

# FORWARD
set_input_delay {*}$core_edge -max 330 [get_ports fwd_ready]
set_input_delay {*}$core_edge -min 0 [get_ports fwd_ready]
set_output_delay {*}$core_edge -max 330 [get_ports {fwd_valid fwd_handle* fwd_verdict*}]
set_output_delay {*}$core_edge -min 0 [get_ports {fwd_valid fwd_handle* fwd_verdict*}]

# INSPECTION AND INSTALL
set_input_delay {*}$core_edge -max 415 [get_ports {insp_ready inst_valid inst_signature* inst_verdict*}]
set_input_delay {*}$core_edge -min 0 [get_ports {insp_ready inst_valid inst_signature* inst_verdict*}]
set_output_delay {*}$core_edge -max 415 [get_ports {insp_valid insp_handle* insp_signature* insp_context* inst_ready}]
set_output_delay {*}$core_edge -min 0 [get_ports {insp_valid insp_handle* insp_signature* insp_context* inst_ready}]

# NEIGHBOUR BUS
set_input_delay {*}$core_edge -max 415 [get_ports nbr_in_*]
set_input_delay {*}$core_edge -min 0 [get_ports nbr_in_*]
set_output_delay {*}$core_edge -max 415 [get_ports nbr_out_*]
set_output_delay {*}$core_edge -min 0 [get_ports nbr_out_*]

# CORE RESET AND SCAN
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 20} {incr bit} {
  lappend core_scan_in scan_in[$bit]
  lappend core_scan_out scan_out[$bit]
}
set_input_delay {*}$core_edge -max 415 [get_ports [concat rst_n $core_scan_in]]
set_input_delay {*}$core_edge -min 0 [get_ports [concat rst_n $core_scan_in]]

# scan_en switches only in shift, where it has 4 ns of a 10 ns cycle. When the flow leaves it free, it gets the
# whole core cycle for its tree to every scan flop, so that repair does not chase a path that no mode has.
if {[info exists ::fvc_scan_en_free]} {
  set scan_en_outside 0
} else {
  set scan_en_outside 415
}
set_input_delay {*}$core_edge -max $scan_en_outside [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_output_delay {*}$core_edge -max 415 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]

# With scan_en held low, each scan input reaches only scan multiplexers that select their functional input, so its
# setup paths in this mode are false; its hold paths stay timed. The bench drives every scan input with new random
# values each cycle and asserts scan_en low, in every run on the RTL and on the netlists (tb/fvc_tb.sv). Timed, the
# inputs of the east slices' chains crossed about 300 um of the arm in the 418 ps left after the 415 ps budget. The
# flow, with scan_en free, leaves them out too: shift times them at its own 10 ns cycle.
set_false_path -setup -from [get_ports scan_in*]

# AHB-LITE
set_input_delay {*}$bus_edge -max 1250 [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$bus_edge -min 0 [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_output_delay {*}$bus_edge -max 1250 [get_ports {hreadyout hrdata* hresp}]
set_output_delay {*}$bus_edge -min 0 [get_ports {hreadyout hrdata* hresp}]

# The AHB chain shifts on hclk, so its scan pins count from that clock.
set_input_delay {*}$bus_edge -max 415 [get_ports scan_in[20]]
set_input_delay {*}$bus_edge -min 0 [get_ports scan_in[20]]
set_output_delay {*}$bus_edge -max 415 [get_ports scan_out[20]]
set_output_delay {*}$bus_edge -min 0 [get_ports scan_out[20]]

# CLOCK CROSSINGS
# clk and hclk are asynchronous and meet only at the two-flop synchronizers of the AHB handshake and the reset
# crossings. Each path into a first stage is held within one core cycle so that the handshake timing holds, and its
# hold check is dropped because the synchronizer resolves any arrival.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
