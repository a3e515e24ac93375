module fvc_top (clk,
    hclk,
    rst_n,
    lkp_valid,
    scan_en,
    fwd_valid,
    scan_in,
    scan_out);
 input clk;
 input hclk;
 input rst_n;
 input lkp_valid;
 input scan_en;
 output fwd_valid;
 input [20:0] scan_in;
 output [20:0] scan_out;

 wire clk_west;
 wire clk_east;
 wire scan_en_buffered;
 wire rst_q;
 wire valid_q;
 wire ahb_q0;
 wire ahb_q1;
 wire ahb_q1_held;
 wire bus_q0;
 wire bus_q1;
 wire in16;
 wire in20;
 wire req_valid_slice0;
 wire req_valid_slice1;
 wire req_valid_slice2;
 wire req_valid_slice3;
 wire slice0_in0;
 wire slice0_out3;
 wire slice1_in0;
 wire slice1_out3;
 wire slice2_in0;
 wire slice2_out3;
 wire slice3_in0;
 wire slice3_out3;
 wire [3:0] fwd_valid_slice;

 // CLOCKS
 BUFx4_ASAP7_75t_R clock_west (.A(clk),
    .Y(clk_west));
 BUFx4_ASAP7_75t_R clock_east (.A(clk),
    .Y(clk_east));
 BUFx2_ASAP7_75t_L scan_en_buffer (.A(scan_en),
    .Y(scan_en_buffered));

 // SLICES
 BUFx2_ASAP7_75t_R slice0_input_buffer (.A(scan_in[0]),
    .Y(slice0_in0));
 BUFx2_ASAP7_75t_R slice0_output_buffer (.A(slice0_out3),
    .Y(scan_out[3]));
 AND2x2_ASAP7_75t_R slice0_request (.A(valid_q),
    .B(rst_q),
    .Y(req_valid_slice0));
 fvc_slice u_slice0 (.clk(clk_west),
    .rst_n(rst_q),
    .req_valid(req_valid_slice0),
    .scan_en(scan_en_buffered),
    .fwd_valid(fwd_valid_slice[0]),
    .scan_in({scan_in[3],
    scan_in[2],
    scan_in[1],
    slice0_in0}),
    .scan_out({slice0_out3,
    scan_out[2],
    scan_out[1],
    scan_out[0]}));
 BUFx2_ASAP7_75t_R slice1_input_buffer (.A(scan_in[4]),
    .Y(slice1_in0));
 BUFx2_ASAP7_75t_R slice1_output_buffer (.A(slice1_out3),
    .Y(scan_out[7]));
 AND2x2_ASAP7_75t_R slice1_request (.A(valid_q),
    .B(rst_q),
    .Y(req_valid_slice1));
 fvc_slice u_slice1 (.clk(clk_east),
    .rst_n(rst_q),
    .req_valid(req_valid_slice1),
    .scan_en(scan_en_buffered),
    .fwd_valid(fwd_valid_slice[1]),
    .scan_in({scan_in[7],
    scan_in[6],
    scan_in[5],
    slice1_in0}),
    .scan_out({slice1_out3,
    scan_out[6],
    scan_out[5],
    scan_out[4]}));
 BUFx2_ASAP7_75t_R slice2_input_buffer (.A(scan_in[8]),
    .Y(slice2_in0));
 BUFx2_ASAP7_75t_R slice2_output_buffer (.A(slice2_out3),
    .Y(scan_out[11]));
 AND2x2_ASAP7_75t_R slice2_request (.A(valid_q),
    .B(rst_q),
    .Y(req_valid_slice2));
 fvc_slice u_slice2 (.clk(clk_west),
    .rst_n(rst_q),
    .req_valid(req_valid_slice2),
    .scan_en(scan_en_buffered),
    .fwd_valid(fwd_valid_slice[2]),
    .scan_in({scan_in[11],
    scan_in[10],
    scan_in[9],
    slice2_in0}),
    .scan_out({slice2_out3,
    scan_out[10],
    scan_out[9],
    scan_out[8]}));
 BUFx2_ASAP7_75t_R slice3_input_buffer (.A(scan_in[12]),
    .Y(slice3_in0));
 BUFx2_ASAP7_75t_R slice3_output_buffer (.A(slice3_out3),
    .Y(scan_out[15]));
 AND2x2_ASAP7_75t_R slice3_request (.A(valid_q),
    .B(rst_q),
    .Y(req_valid_slice3));
 fvc_slice u_slice3 (.clk(clk_east),
    .rst_n(rst_q),
    .req_valid(req_valid_slice3),
    .scan_en(scan_en_buffered),
    .fwd_valid(fwd_valid_slice[3]),
    .scan_in({scan_in[15],
    scan_in[14],
    scan_in[13],
    slice3_in0}),
    .scan_out({slice3_out3,
    scan_out[14],
    scan_out[13],
    scan_out[12]}));

 // TOP CHAINS ON CLK
 BUFx2_ASAP7_75t_R input_buffer16 (.A(scan_in[16]),
    .Y(in16));
 SDFHx1_ASAP7_75t_L \rst_q$_DFF_P_  (.CLK(clk_west),
    .D(rst_n),
    .SE(scan_en_buffered),
    .SI(in16),
    .QN(rst_q));
 SDFHx1_ASAP7_75t_L \valid_q$_DFF_P_  (.CLK(clk_east),
    .D(lkp_valid),
    .SE(scan_en_buffered),
    .SI(rst_q),
    .QN(valid_q));
 assign scan_out[16] = valid_q;
 SDFHx1_ASAP7_75t_R \bus_q[0]$_DFF_P_  (.CLK(clk),
    .D(lkp_valid),
    .SE(scan_en),
    .SI(scan_in[17]),
    .QN(bus_q0));
 BUFx2_ASAP7_75t_R output_buffer17 (.A(bus_q0),
    .Y(scan_out[17]));
 SDFHx2_ASAP7_75t_R \bus_q[1]$_DFF_P_  (.CLK(clk),
    .D(bus_q0),
    .SE(scan_en),
    .SI(scan_in[18]),
    .QN(bus_q1));
 BUFx2_ASAP7_75t_R output_buffer18 (.A(bus_q1),
    .Y(scan_out[18]));
 OR4x1_ASAP7_75t_R forward_or (.A(fwd_valid_slice[0]),
    .B(fwd_valid_slice[1]),
    .C(fwd_valid_slice[2]),
    .D(fwd_valid_slice[3]),
    .Y(fwd_valid));
 SDFHx1_ASAP7_75t_L \forward_q$_DFF_P_  (.CLK(clk_east),
    .D(fwd_valid),
    .SE(scan_en_buffered),
    .SI(scan_in[19]),
    .QN(scan_out[19]));

 // TOP CHAIN ON HCLK
 BUFx2_ASAP7_75t_R input_buffer20 (.A(scan_in[20]),
    .Y(in20));
 SDFHx1_ASAP7_75t_L \ahb_q[0]$_DFF_P_  (.CLK(hclk),
    .D(lkp_valid),
    .SE(scan_en_buffered),
    .SI(in20),
    .QN(ahb_q0));
 SDFHx1_ASAP7_75t_L \ahb_q[1]$_DFF_P_  (.CLK(hclk),
    .D(ahb_q0),
    .SE(scan_en_buffered),
    .SI(ahb_q0),
    .QN(ahb_q1));
 HB1xp67_ASAP7_75t_R hold_buffer20 (.A(ahb_q1),
    .Y(ahb_q1_held));
 BUFx2_ASAP7_75t_R output_buffer20 (.A(ahb_q1_held),
    .Y(scan_out[20]));

 // CONTEXT TABLE
 fakeram7_256x32 \u_context.u_store.u_macro  (.clk(clk_east),
    .ce_in(1'b0),
    .we_in(1'b0),
    .addr_in(8'b00000000),
    .wd_in(32'h00000000),
    .rd_out());

 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_0_Left_0 ();
endmodule
