# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# scan_en is left free, so that this mode times both the shift and its switch to and from
# capture. Its tree to every scan-enable and clock-gate test pin has the 4 ns port budget below.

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

# CORE DOMAIN PORTS
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 20} {incr bit} {
  lappend core_scan_in scan_in[$bit]
  lappend core_scan_out scan_out[$bit]
}
set core_inputs [get_ports [concat rst_n scan_en lkp_valid lkp_key* lkp_handle* lkp_length* fwd_ready insp_ready \
  inst_valid inst_signature* inst_verdict* nbr_in_* $core_scan_in]]
set core_outputs [get_ports [concat lkp_ready fwd_valid fwd_handle* fwd_verdict* insp_valid insp_handle* \
  insp_signature* insp_context* inst_ready nbr_out_* $core_scan_out]]
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# AHB DOMAIN PORTS
set bus_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in[20]}]
set bus_outputs [get_ports {hreadyout hrdata* hresp scan_out[20]}]
set_input_delay {*}$bus_edge -max 4000 $bus_inputs
set_input_delay {*}$bus_edge -min 0 $bus_inputs
set_output_delay {*}$bus_edge -max 4000 $bus_outputs
set_output_delay {*}$bus_edge -min 0 $bus_outputs

# SCAN ENABLE
# scan_en is free and given against clk with the other core inputs. Its paths
# to the AHB chain's flops on hclk are timed like any other path between the
# two clocks (below).

# CLOCK CROSSINGS
# In shift the chip drives clk and hclk from one scan clock, in phase at the pins, so
# paths between them are timed as synchronous at 10 ns, scan_en's among them.
# Hold is dropped only from the launch registers of the listed crossings into the
# other clock. A synchronizer or a qualified capture resolves any arrival there, and the
# test patterns must mask scan captures across the two clocks.
set_false_path -hold -from [get_cells {u_ahb_slave.req_q* u_ahb_slave.hresetn_launch_q* u_ahb_slave.addr_q* u_ahb_slave.write_q* u_ahb_slave.wdata_q*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_ahb_slave.ack_q* u_reset.core_rst_n* u_ahb_slave.result_rdata_q* u_ahb_slave.result_error_q*}] -to [get_clocks hclk]
