module fvc_slice (clk,
    rst_n,
    req_valid,
    scan_en,
    fwd_valid,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input req_valid;
 input scan_en;
 output fwd_valid;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire clk_buffered;
 wire gated_clk;
 wire enable;
 wire scan_en_buffered;
 wire in0;
 wire in1;
 wire in3;
 wire a0_q;
 wire a1_q;
 wire a2_q;
 wire a2_q_held;
 wire b0_q;
 wire b0_q_inverted;
 wire b0_q_restored;
 wire b1_q;
 wire c0_q;
 wire d0_q;
 wire d1_q;
 wire d2_q;
 wire d3_q;
 wire a1_d;
 wire b0_d;

 // CLOCK AND ENABLE
 BUFx2_ASAP7_75t_R clock_buffer (.A(clk),
    .Y(clk_buffered));
 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clk_buffered),
    .ENA(enable),
    .SE(scan_en_buffered),
    .GCLK(gated_clk));
 AND2x2_ASAP7_75t_SL enable_and (.A(req_valid),
    .B(rst_n),
    .Y(enable));
 BUFx2_ASAP7_75t_L scan_en_buffer (.A(scan_en),
    .Y(scan_en_buffered));

 // FUNCTION
 NAND2xp5_ASAP7_75t_R a1_logic (.A(a0_q),
    .B(req_valid),
    .Y(a1_d));
 XOR2xp5_ASAP7_75t_R b0_logic (.A(d3_q),
    .B(c0_q),
    .Y(b0_d));
 INVx1_ASAP7_75t_R output_inverter (.A(b1_q),
    .Y(fwd_valid));

 // CHAIN 0
 BUFx2_ASAP7_75t_R input_buffer0 (.A(scan_in[0]),
    .Y(in0));
 SDFHx1_ASAP7_75t_L \a_q[0]$_DFF_P_  (.CLK(clk_buffered),
    .D(req_valid),
    .SE(scan_en_buffered),
    .SI(in0),
    .QN(a0_q));
 SDFHx2_ASAP7_75t_R \a_q[1]$_DFF_P_  (.CLK(clk_buffered),
    .D(a1_d),
    .SE(scan_en_buffered),
    .SI(a0_q),
    .QN(a1_q));
 SDFHx1_ASAP7_75t_SL \a_q[2]$_DFF_P_  (.CLK(clk),
    .D(a1_q),
    .SE(scan_en),
    .SI(a1_q),
    .QN(a2_q));
 HB1xp67_ASAP7_75t_R hold_buffer0 (.A(a2_q),
    .Y(a2_q_held));
 BUFx2_ASAP7_75t_R output_buffer0 (.A(a2_q_held),
    .Y(scan_out[0]));

 // CHAIN 1
 BUFx2_ASAP7_75t_R input_buffer1 (.A(scan_in[1]),
    .Y(in1));
 SDFHx1_ASAP7_75t_L \b_q[0]$_DFF_P_  (.CLK(gated_clk),
    .D(b0_d),
    .SE(scan_en_buffered),
    .SI(in1),
    .QN(b0_q));
 INVx1_ASAP7_75t_R chain_inverter0 (.A(b0_q),
    .Y(b0_q_inverted));
 INVx2_ASAP7_75t_L chain_inverter1 (.A(b0_q_inverted),
    .Y(b0_q_restored));
 SDFHx1_ASAP7_75t_L \b_q[1]$_DFF_P_  (.CLK(gated_clk),
    .D(b0_q),
    .SE(scan_en_buffered),
    .SI(b0_q_restored),
    .QN(b1_q));
 assign scan_out[1] = b1_q;

 // CHAIN 2
 SDFHx1_ASAP7_75t_R \c_q[0]$_DFF_P_  (.CLK(clk_buffered),
    .D(rst_n),
    .SE(scan_en_buffered),
    .SI(scan_in[2]),
    .QN(c0_q));
 BUFx2_ASAP7_75t_R output_buffer2 (.A(c0_q),
    .Y(scan_out[2]));

 // CHAIN 3
 BUFx2_ASAP7_75t_R input_buffer3 (.A(scan_in[3]),
    .Y(in3));
 SDFHx1_ASAP7_75t_L \d_q[0]$_DFF_P_  (.CLK(gated_clk),
    .D(c0_q),
    .SE(scan_en_buffered),
    .SI(in3),
    .QN(d0_q));
 SDFHx1_ASAP7_75t_L \d_q[1]$_DFF_P_  (.CLK(gated_clk),
    .D(d0_q),
    .SE(scan_en_buffered),
    .SI(d0_q),
    .QN(d1_q));
 SDFHx1_ASAP7_75t_L \d_q[2]$_DFF_P_  (.CLK(clk_buffered),
    .D(d1_q),
    .SE(scan_en_buffered),
    .SI(d1_q),
    .QN(d2_q));
 SDFHx3_ASAP7_75t_R \d_q[3]$_DFF_P_  (.CLK(clk_buffered),
    .D(d2_q),
    .SE(scan_en_buffered),
    .SI(d2_q),
    .QN(d3_q));
 BUFx2_ASAP7_75t_R output_buffer3 (.A(d3_q),
    .Y(scan_out[3]));

 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_0_Left_0 ();
endmodule
