# CLOCKS
create_clock -name clk -period 833.3 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk -group hclk

# MODE
set_case_analysis 0 [get_ports scan_en]

# LOADS
set_load 10 [all_outputs]
set_load 20 [get_ports {insp_* inst_*} -filter "direction == output"]

# PORTS
# Every port delay is zero from the clock's edge at its pin, with no driving
# cell, derate or uncertainty, so that the figures hold only the block's own delays.
set_input_delay 0 -clock clk [get_ports {lkp_valid lkp_key* lkp_handle* lkp_length* fwd_ready insp_ready inst_valid \
  inst_signature* inst_verdict* nbr_in_*}]
set_output_delay 0 -clock clk [get_ports {lkp_ready fwd_valid fwd_handle* fwd_verdict* insp_valid insp_handle* \
  insp_signature* insp_context* inst_ready nbr_out_*}]
set_input_delay 0 -clock hclk [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_output_delay 0 -clock hclk [get_ports {hreadyout hrdata* hresp}]

# INPUT TRANSITION
# The same on both sides: 0 ps unless HANDOFF_CHECK_TRANSITION gives one, so
# that the views' constraint tables are compared away from their first point.
set_input_transition $::env(HANDOFF_CHECK_TRANSITION) [delete_from_list [all_inputs] [get_ports {clk hclk}]]
