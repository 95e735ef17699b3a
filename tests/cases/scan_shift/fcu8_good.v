// ============================================================================
// fcu8_good.v
// Eight stitched chains of two scan flops
// ============================================================================

module fcu_partition (core_clk,
    core_rst_n,
    data_in,
    data_out,
    scan_en,
    scan_mode,
    scan_in,
    scan_out);
 input core_clk;
 input core_rst_n;
 input data_in;
 output data_out;
 input scan_en;
 input scan_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire clknet_0;
 wire enable_0;
 wire link_0_0;
 wire link_0_1;
 wire link_1_0;
 wire link_1_1;
 wire link_2_0;
 wire link_2_1;
 wire link_3_0;
 wire link_3_1;
 wire link_4_0;
 wire link_4_1;
 wire link_5_0;
 wire link_5_1;
 wire link_6_0;
 wire link_6_1;
 wire link_7_0;
 wire link_7_1;

 BUFx4f_ASAP7_75t_R clkbuf_0 (.A(core_clk),
    .Y(clknet_0));
 BUFx4f_ASAP7_75t_R scan_en_tree_0 (.A(scan_en),
    .Y(enable_0));
 BUFx2_ASAP7_75t_R data_out_buffer (.A(link_0_1),
    .Y(data_out));
 SDFHx1_ASAP7_75t_R \u_chain0/stage[0]$_DFF_P_  (.CLK(clknet_0),
    .QN(link_0_0),
    .D(data_in),
    .SE(enable_0),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \u_chain0/stage[1]$_DFF_P_  (.CLK(clknet_0),
    .QN(link_0_1),
    .D(data_in),
    .SE(enable_0),
    .SI(link_0_0));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(link_0_1),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_chain1/stage[0]$_DFF_P_  (.CLK(clknet_0),
    .QN(link_1_0),
    .D(data_in),
    .SE(enable_0),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \u_chain1/stage[1]$_DFF_P_  (.CLK(clknet_0),
    .QN(link_1_1),
    .D(data_in),
    .SE(enable_0),
    .SI(link_1_0));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(link_1_1),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R \u_chain2/stage[0]$_DFF_P_  (.CLK(clknet_0),
    .QN(link_2_0),
    .D(data_in),
    .SE(enable_0),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R \u_chain2/stage[1]$_DFF_P_  (.CLK(clknet_0),
    .QN(link_2_1),
    .D(data_in),
    .SE(enable_0),
    .SI(link_2_0));
 BUFx2_ASAP7_75t_R scan_out_buffer_2 (.A(link_2_1),
    .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_R \u_chain3/stage[0]$_DFF_P_  (.CLK(clknet_0),
    .QN(link_3_0),
    .D(data_in),
    .SE(enable_0),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R \u_chain3/stage[1]$_DFF_P_  (.CLK(clknet_0),
    .QN(link_3_1),
    .D(data_in),
    .SE(enable_0),
    .SI(link_3_0));
 BUFx2_ASAP7_75t_R scan_out_buffer_3 (.A(link_3_1),
    .Y(scan_out[3]));
 SDFHx1_ASAP7_75t_R \u_chain4/stage[0]$_DFF_P_  (.CLK(clknet_0),
    .QN(link_4_0),
    .D(data_in),
    .SE(enable_0),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_R \u_chain4/stage[1]$_DFF_P_  (.CLK(clknet_0),
    .QN(link_4_1),
    .D(data_in),
    .SE(enable_0),
    .SI(link_4_0));
 BUFx2_ASAP7_75t_R scan_out_buffer_4 (.A(link_4_1),
    .Y(scan_out[4]));
 SDFHx1_ASAP7_75t_R \u_chain5/stage[0]$_DFF_P_  (.CLK(clknet_0),
    .QN(link_5_0),
    .D(data_in),
    .SE(enable_0),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_R \u_chain5/stage[1]$_DFF_P_  (.CLK(clknet_0),
    .QN(link_5_1),
    .D(data_in),
    .SE(enable_0),
    .SI(link_5_0));
 BUFx2_ASAP7_75t_R scan_out_buffer_5 (.A(link_5_1),
    .Y(scan_out[5]));
 SDFHx1_ASAP7_75t_R \u_chain6/stage[0]$_DFF_P_  (.CLK(clknet_0),
    .QN(link_6_0),
    .D(data_in),
    .SE(enable_0),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_R \u_chain6/stage[1]$_DFF_P_  (.CLK(clknet_0),
    .QN(link_6_1),
    .D(data_in),
    .SE(enable_0),
    .SI(link_6_0));
 BUFx2_ASAP7_75t_R scan_out_buffer_6 (.A(link_6_1),
    .Y(scan_out[6]));
 SDFHx1_ASAP7_75t_R \u_chain7/stage[0]$_DFF_P_  (.CLK(clknet_0),
    .QN(link_7_0),
    .D(data_in),
    .SE(enable_0),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_R \u_chain7/stage[1]$_DFF_P_  (.CLK(clknet_0),
    .QN(link_7_1),
    .D(data_in),
    .SE(enable_0),
    .SI(link_7_0));
 BUFx2_ASAP7_75t_R scan_out_buffer_7 (.A(link_7_1),
    .Y(scan_out[7]));
endmodule
